# Logical driver of every input pin of a database: the first driver behind any buffers
#
# Scan inputs and clock nets are left out, since the clock tree and the scan reorder
# change them by design.
read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
foreach inst [$block getInsts] {
  if {[is_buffer $inst]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set source "?"
    for {set k 0} {$k < 64} {incr k} {
      set bterms [$net getBTerms]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set source "port:[join [lmap b $bterms {$b getName}] ,]"
        break
      }
      set dinst [$driver getInst]
      if {[is_buffer $dinst]} {
        set net [[$dinst findITerm A] getNet]
        continue
      }
      set source "[$dinst getName]/[[$driver getMTerm] getName]"
      break
    }
    puts $out "[$inst getName]/$pin $source"
  }
}
close $out
