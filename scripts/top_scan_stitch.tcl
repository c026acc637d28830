# Top scan chains by location: each passes one top flop, one slice chain and then the
# rest of a share of the top's flops, with a lockup latch at each crossing of the slice's
# edge
proc stitch_top_scan {listing slice_listing column_width} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Slice chains, from the slice's own listing
  set slice_length {}
  set slice_parity {}
  set file [open $slice_listing]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [llength $line] != 4} continue
    lassign $line chain position name inverted
    dict set slice_length $chain $position
    dict set slice_parity $chain [expr {($inverted + 1) % 2}]
  }
  close $file
  if {[lsort [dict keys $slice_length]] ne {0 1}} {
    error "stitch_top_scan: $slice_listing does not hold slice chains 0 and 1"
  }

  # Slices
  set slices {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_slice_([0-7])$} [$inst getName] -> index] && [[$inst getMaster] isBlock]} {
      dict set slices $index $inst
    }
  }
  if {[dict size $slices] != 8} {
    error "stitch_top_scan: found [dict size $slices] of the 8 slices"
  }

  # Top scan flops and their places; the reset synchronizer has none
  set flops {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x[0-9]} [[$inst getMaster] getName]]} continue
    if {[string match "*u_reset_sync*" [$inst getName]]} {
      error "stitch_top_scan: [$inst getName] in the reset synchronizer is a scan flop"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set flops [lsort -real -index 1 $flops]
  set total [llength $flops]

  # Shares go west to east to the chains in the order of their slice's column,
  # south row first
  set chains {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set slice [expr {$chain / 2}]
    lappend chains [list $chain [expr {$slice % 4}] [expr {$slice / 4}] [expr {$chain % 2}]]
  }
  set chains [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $chains]]] {
    lindex $entry 0
  }]

  # Share lengths
  #
  # SDFHx1 has only QN, so every top flop inverts. Shares are even and near equal
  # totals with the slice chain, so that no chain inverts where the count allows.
  set target [expr {double($total + 8 * ([dict get $slice_length 0] + [dict get $slice_length 1])) / 16}]
  set shares {}
  foreach chain $chains {
    set slice_flops [dict get $slice_length [expr {$chain % 2}]]
    dict set shares $chain [expr {max(0, 2 * int(floor(($target - $slice_flops) / 2)))}]
  }
  set left [expr {$total - [tcl::mathop::+ {*}[dict values $shares]]}]
  if {$left < 0} {
    error "stitch_top_scan: $total top flops are too few for 16 chains"
  }
  while {$left > 0} {
    set shortest [lindex $chains 0]
    foreach chain $chains {
      set length [expr {[dict get $shares $chain] + [dict get $slice_length [expr {$chain % 2}]]}]
      set best [expr {[dict get $shares $shortest] + [dict get $slice_length [expr {$shortest % 2}]]}]
      if {$length < $best} {
        set shortest $chain
      }
    }
    set step [expr {min(2, $left)}]
    dict incr shares $shortest $step
    incr left -$step
  }

  set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
  set summary {}
  set positions {}
  set first 0
  foreach chain $chains {
    set slice [dict get $slices [expr {$chain / 2}]]
    set slice_chain [expr {$chain % 2}]
    set slice_input [$slice findITerm "scan_in\[$slice_chain\]"]
    set slice_output [$slice findITerm "scan_out\[$slice_chain\]"]
    set slice_clock [[$slice findITerm clk] getNet]
    set slice_bottom [[$slice getBBox] yMin]
    lassign [$slice_output getAvgXY] found pin_x pin_y
    set pin_x [expr {double($pin_x) / $dbu}]
    set share [dict get $shares $chain]
    set group [lrange $flops $first [expr {$first + $share - 1}]]
    incr first $share

    # The scan_in port takes the chain in place of its straight wire to the slice,
    # and repair buffers left without a load on that wire go
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$slice_input getNet]
    $slice_input disconnect
    while {$net ne "NULL" && [$net getBTerms] eq ""} {
      set driver NULL
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0 || $driver eq "NULL" || ![string match "BUF*" [[$driver getMaster] getName]]} break
      set next [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $next
    }
    set previous [$port getNet]
    if {$previous eq "NULL" || $previous ne $net} {
      error "stitch_top_scan: scan_in\[$chain\] did not reach [$slice getName]"
    }
    if {[llength [$previous getITerms]] > 0} {
      error "stitch_top_scan: scan_in\[$chain\] has loads besides [$slice getName]"
    }

    # The chain takes one top flop, the share's nearest to the port, then the slice
    # chain, then the rest of the share, so that it ends on a top flop in the strip:
    # ended in the slice, the chain's last bit had crossed the slice's own wires and the
    # strip to the port (the fifth pass's sign-off read output setup -146.8 ps at
    # scan_out[6]). The head flop takes the port's bit with the whole period, where a
    # latch at a far slice's pin would have had the input delay and the wire across the
    # strip against its closing edge.
    #
    # A lockup latch stands at each crossing of the slice's edge, below the slice pin and
    # on the slice's clock net. It is transparent while the clock is low, so the flop
    # behind it takes the bit half a cycle after the latch does, whatever the skew
    # between top and slice.
    set port_box [$port getBBox]
    set port_x [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}]
    set port_y [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]
    set nearest 0
    set best Inf
    for {set index 0} {$index < [llength $group]} {incr index} {
      lassign [lindex $group $index] inst x y
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
    }
    set head [lindex $group $nearest 0]
    set group [lreplace $group $nearest $nearest]
    set scan_input [$head findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$head findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$head getName]"]
      $output connect $previous
    }
    lappend positions [list $chain 1 [$head getName] 0]

    set latch_in [odb::dbInst_create $block $latch_master "scan_lockup_in_$chain"]
    [$latch_in findITerm D] connect $previous
    [$latch_in findITerm CLK] connect $slice_clock
    set latch_net [odb::dbNet_create $block "scan_lockup_in_${chain}_q"]
    [$latch_in findITerm Q] connect $latch_net
    $slice_input connect $latch_net
    lassign [$slice_input getAvgXY] found in_x in_y
    $latch_in setLocation $in_x [expr {$slice_bottom - 2 * $dbu}]
    $latch_in setPlacementStatus PLACED

    # The slice's scan_out reaches the port, straight or through buffers; the port
    # gives up that wire, and its buffers go
    set net [$slice_output getNet]
    set wire_nets {}
    while {$net ne "NULL" && [$net getBTerms] eq ""} {
      lappend wire_nets $net
      set next NULL
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && $inst ne $slice && [string match "BUF*" [[$inst getMaster] getName]]} {
          set next [[$inst findITerm Y] getNet]
        }
      }
      set net $next
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$net eq "NULL" || [$out_port getNet] ne $net} {
      error "stitch_top_scan: [$slice getName] scan_out\[$slice_chain\] does not reach scan_out\[$chain\]"
    }
    lappend wire_nets $net
    $slice_output disconnect
    $out_port disconnect
    foreach wire_net $wire_nets {
      foreach iterm [$wire_net getITerms] {
        if {[string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        } else {
          error "stitch_top_scan: scan_out\[$chain\]'s wire also drives [[$iterm getInst] getName]"
        }
      }
    }
    foreach wire_net $wire_nets {
      if {[llength [$wire_net getITerms]] == 0 && [llength [$wire_net getBTerms]] == 0} {
        odb::dbNet_destroy $wire_net
      }
    }
    set latch_out [odb::dbInst_create $block $latch_master "scan_lockup_out_$chain"]
    set link [odb::dbNet_create $block "scan_lockup_out_${chain}_d"]
    $slice_output connect $link
    [$latch_out findITerm D] connect $link
    [$latch_out findITerm CLK] connect $slice_clock
    set previous [odb::dbNet_create $block "scan_lockup_out_${chain}_q"]
    [$latch_out findITerm Q] connect $previous
    $latch_out setLocation [expr {round($pin_x * $dbu)}] [expr {$slice_bottom - 2 * $dbu}]
    $latch_out setPlacementStatus PLACED

    # Serpentine over the share's columns, from the side nearer the slice's scan_out pin
    set west [tcl::mathfunc::min {*}[lmap flop $group {lindex $flop 1}]]
    set east [tcl::mathfunc::max {*}[lmap flop $group {lindex $flop 1}]]
    set eastward [expr {abs($pin_x - $west) <= abs($pin_x - $east)}]
    set ordered {}
    foreach flop $group {
      lassign $flop inst x y
      set offset [expr {$eastward ? $x - $west : $east - $x}]
      set column [expr {int(floor($offset / $column_width))}]
      lappend ordered [list $column [expr {$column % 2 ? -$y : $y}] $offset $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -real -index 1 [lsort -real -index 2 $ordered]]]

    # The rest of the share, after the slice chain: the inversion at each flop counts
    # the head flop's and the slice chain's
    set slice_inverted [dict get $slice_parity $slice_chain]
    set position 1
    foreach entry $ordered {
      set inst [lindex $entry 3]
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
        $output connect $previous
      }
      incr position
      lappend positions [list $chain $position [$inst getName] [expr {($slice_inverted + $position - 1) % 2}]]
    }

    # The last top flop drives the port
    $out_port connect $previous

    set slice_flops [dict get $slice_length $slice_chain]
    set length [expr {$share + $slice_flops}]
    set inverted [expr {($share + [dict get $slice_parity $slice_chain]) % 2}]
    lappend summary [list $chain $length $inverted $share [$latch_out getName] [$slice getName] \
      $slice_chain $slice_flops]
    puts [format "stitch_top_scan: chain %2d, %s chain %d of %d flops, %s, %4d top flops, %d in all, %s" \
      $chain [$slice getName] $slice_chain $slice_flops [$latch_out getName] $share $length \
      [expr {$inverted ? "inverted" : "not inverted"}]]
  }

  # Chain list
  file mkdir [file dirname $listing]
  set file [open $listing w]
  puts $file "# chain length inverted top_flops lockup slice slice_chain slice_flops"
  foreach entry [lsort -integer -index 0 $summary] {
    puts $file [join $entry " "]
  }
  puts $file "# chain position instance inverted"
  foreach entry [lsort -integer -index 0 $positions] {
    puts $file [join $entry " "]
  }
  close $file
  puts "stitch_top_scan: $total top flops on 16 chains, 32 lockup latches"
}
