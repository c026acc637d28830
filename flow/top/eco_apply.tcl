# Top ECO, second session: the threshold-voltage swaps that flow/top/eco.tcl chose, applied in
# their order to the routed database as the detailed router wrote it.
#
# The ECO stage times on extract_parasitics, which drops the router's patches from the
# database it has loaded, so a database written from that session lacks them (the tenth
# pass's sign-off read thousands of M2 and M3 spacing and V1 enclosure misses so). This
# session reads the routed database again, swaps masters by odb alone (each swap keeps
# outline and pins) and writes the ECO stage's database with every wire and patch.
#
#   ECO_SOURCE  routed database     ECO_SWAPS  swap list of eco.tcl     ECO_DB  output
set db [ord::get_db]
read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]
set swaps [open $::env(ECO_SWAPS) r]
set count 0
while {[gets $swaps line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 5} {
    error "eco_apply: unreadable line '$line'"
  }
  lassign $line phase round name from to
  # The list has the timer's names; the database escapes the brackets of a flattened name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco_apply: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $from} {
    error "eco_apply: $name is [[$inst getMaster] getName], the list says $from"
  }
  set master [$db findMaster $to]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    error "eco_apply: $name could not become $to"
  }
  incr count
}
close $swaps
puts "eco_apply: $count swaps applied to $::env(ECO_SOURCE)"
write_db $::env(ECO_DB)
