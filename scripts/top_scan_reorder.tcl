# Top scan chains in the order of the clock tree's leaves
#
# A scan link is a flop-to-flop path with no logic, so a link between two leaves of the
# tree needs hold buffers against their skew and the derate on their unshared clock
# path. Each chain keeps its flops, its ends and its length, and takes its flops one
# leaf after another, in the order in which the placed chain first reached each leaf.
proc reorder_top_scan {listing} {
  set block [ord::get_db_block]

  # Chain summaries from the placement's listing, which the order does not change
  set summary {}
  set file [open $listing]
  while {[gets $file line] >= 0} {
    if {[string match "# chain position*" $line]} break
    if {[string match "#*" $line]} continue
    dict set summary [lindex $line 0] $line
  }
  close $file
  if {[dict size $summary] != 16} {
    error "reorder_top_scan: $listing holds [dict size $summary] chain summaries, expected 16"
  }

  set positions {}
  set crossings_before 0
  set crossings_after 0
  set swept 0
  dict for {chain line} $summary {
    lassign $line - - - share lockup_name
    set lockup [$block findInst $lockup_name]
    if {$lockup eq "NULL"} {
      error "reorder_top_scan: no lockup latch $lockup_name"
    }

    # Walk back from the lockup latch to the scan_in port, through buffers
    set flops {}
    set start_net ""
    set net [[$lockup findITerm D] getNet]
    while {$start_net eq ""} {
      set driver [$net getFirstOutput]
      if {[llength [$net getBTerms]] > 0} {
        set start_net $net
      } elseif {$driver eq "NULL"} {
        error "reorder_top_scan: chain $chain stops at undriven net [$net getName]"
      } elseif {[regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        set upper [[[$driver getInst] findITerm A] getNet]
        if {[llength [$upper getBTerms]] > 0} {
          set start_net $net
        } else {
          set net $upper
        }
      } elseif {[$driver getMTerm] ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
        set flop [$driver getInst]
        set flops [linsert $flops 0 $flop]
        set net [[$flop findITerm SI] getNet]
      } else {
        error "reorder_top_scan: chain $chain reaches [[$driver getInst] getName], neither a buffer nor a scan flop"
      }
    }
    if {[llength $flops] != $share} {
      error "reorder_top_scan: chain $chain passes [llength $flops] top flops, the listing says $share"
    }

    # Group by leaf, in the order of first arrival
    set order {}
    set groups {}
    set previous_leaf ""
    foreach flop $flops {
      set leaf [[[[$flop findITerm CLK] getNet] getFirstOutput] getInst]
      set key [$leaf getName]
      if {$previous_leaf ne "" && $key ne $previous_leaf} {
        incr crossings_before
      }
      set previous_leaf $key
      if {![dict exists $groups $key]} {
        lappend order $key
      }
      dict lappend groups $key $flop
    }
    incr crossings_after [expr {[llength $order] - 1}]
    set reordered {}
    foreach key $order {
      lappend reordered {*}[dict get $groups $key]
    }

    # Links afresh; buffers left without a load on the old links go
    set old_nets {}
    foreach flop $flops {
      lappend old_nets [[$flop findITerm SI] getNet]
    }
    lappend old_nets [[$lockup findITerm D] getNet]
    set previous $start_net
    set position 0
    foreach flop $reordered {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
      incr position
      lappend positions [list $chain $position [$flop getName] [expr {($position - 1) % 2}]]
    }
    [$lockup findITerm D] disconnect
    [$lockup findITerm D] connect $previous
    foreach net $old_nets {
      while {$net ne $start_net && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        set driver [$net getFirstOutput]
        if {$loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
        set upper [[[$driver getInst] findITerm A] getNet]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        incr swept
        set net $upper
      }
    }
  }

  # Chain list
  set file [open $listing w]
  puts $file "# chain length inverted top_flops lockup slice slice_chain slice_flops"
  dict for {chain line} $summary {
    puts $file $line
  }
  puts $file "# chain position instance inverted"
  foreach entry $positions {
    puts $file [join $entry " "]
  }
  close $file
  puts "reorder_top_scan: links between clock leaves from $crossings_before to $crossings_after,\
    $swept buffers on old links removed"
}
