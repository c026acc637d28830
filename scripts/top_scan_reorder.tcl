# Top scan chains in the order of the clock tree's leaves
#
# A scan link is a flop-to-flop path with no logic, so a link between two leaves of the
# tree needs hold buffers against their skew and the derate on their unshared clock
# path. Each chain keeps its flops, its ends and its length, and takes the flops behind
# its slice one leaf after another, in the order in which the placed chain first reached
# each leaf; the head flop before the slice keeps its place.
# Input pins and output ports on a net
proc net_sinks {net} {
  set sinks [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  return $sinks
}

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
    lassign $line - - inverted share lockup_name
    set lockup [$block findInst $lockup_name]
    if {$lockup eq "NULL"} {
      error "reorder_top_scan: no lockup latch $lockup_name"
    }
    set start_net [[$lockup findITerm Q] getNet]
    set slice_inverted [expr {($inverted + $share) % 2}]

    # Walk back from the scan_out port, through buffers, to the lockup latch behind the
    # slice. The end is the port, or the input of the buffer nearest the last flop among
    # those that drive the way to the port alone.
    #
    # The last flop's output is often also a functional net, and repair may buffer the
    # two together. Moving such a buffer's input would carry the functional loads to the
    # new last flop (the ninth pass's clock tree stage fed slice 4's port_msg0[51] from a
    # queue row of slice 0 so), so the end stops below the first shared buffer.
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "reorder_top_scan: no scan_out\[$chain\] net"
    }
    set end $port
    set end_found 0
    set flops {}
    set net [$port getNet]
    while {$net ne $start_net} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "reorder_top_scan: chain $chain stops at undriven net [$net getName]"
      } elseif {[regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        if {![llength $flops] && !$end_found} {
          if {[net_sinks $net] == 1} {
            set end [[$driver getInst] findITerm A]
          } else {
            set end_found 1
          }
        }
        set net [[[$driver getInst] findITerm A] getNet]
      } elseif {[$driver getMTerm] ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
        set flop [$driver getInst]
        set flops [linsert $flops 0 $flop]
        set net [[$flop findITerm SI] getNet]
      } else {
        error "reorder_top_scan: chain $chain reaches [[$driver getInst] getName], neither a buffer, a scan flop nor $lockup_name"
      }
    }
    if {[llength $flops] != $share - 1} {
      error "reorder_top_scan: chain $chain passes [llength $flops] top flops behind its slice, the listing says [expr {$share - 1}] and a head flop"
    }

    # The head flop, before the slice, keeps its place
    set head NULL
    set latch_in [$block findInst "scan_lockup_in_$chain"]
    if {$latch_in eq "NULL"} {
      error "reorder_top_scan: no lockup latch scan_lockup_in_$chain"
    }
    set net [[$latch_in findITerm D] getNet]
    while {$head eq "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "reorder_top_scan: chain $chain's lockup latch into the slice is undriven"
      } elseif {[regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
      } elseif {[$driver getMTerm] ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
        set head [$driver getInst]
      } else {
        error "reorder_top_scan: chain $chain's lockup latch into the slice is driven by [[$driver getInst] getName]"
      }
    }
    lappend positions [list $chain 1 [$head getName] 0]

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
    set previous $start_net
    set position 1
    foreach flop $reordered {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
      incr position
      lappend positions [list $chain $position [$flop getName] [expr {($slice_inverted + $position - 1) % 2}]]
    }
    $end disconnect
    $end connect $previous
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
