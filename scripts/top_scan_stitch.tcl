# Top scan chains by location, each through a lockup latch into one slice chain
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
    lassign [$slice_input getAvgXY] found pin_x pin_y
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

    # Serpentine over the share's columns, ending on the side nearer the slice pin
    set west [tcl::mathfunc::min {*}[lmap flop $group {lindex $flop 1}]]
    set east [tcl::mathfunc::max {*}[lmap flop $group {lindex $flop 1}]]
    set eastward [expr {abs($pin_x - $east) <= abs($pin_x - $west)}]
    set ordered {}
    foreach flop $group {
      lassign $flop inst x y
      set offset [expr {$eastward ? $x - $west : $east - $x}]
      set column [expr {int(floor($offset / $column_width))}]
      lappend ordered [list $column [expr {$column % 2 ? -$y : $y}] $offset $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -real -index 1 [lsort -real -index 2 $ordered]]]

    # Top flops
    set position 0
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
      lappend positions [list $chain $position [$inst getName] [expr {($position - 1) % 2}]]
    }

    # Lockup latch below the slice pin, on the slice's clock net. It is transparent
    # while the clock is low, so the slice's first flop takes the top's last bit half
    # a cycle after the latch does, whatever the skew between top and slice.
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[$slice findITerm clk] getNet]
    set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$latch findITerm Q] connect $latch_net
    $slice_input connect $latch_net
    set slice_bottom [[$slice getBBox] yMin]
    $latch setLocation [expr {round($pin_x * $dbu)}] [expr {$slice_bottom - 2 * $dbu}]
    $latch setPlacementStatus PLACED

    # The slice's scan_out reaches the port, straight or through buffers
    set net [$slice_output getNet]
    while {$net ne "NULL" && [$net getBTerms] eq ""} {
      set next NULL
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && $inst ne $slice && [string match "BUF*" [[$inst getMaster] getName]]} {
          set next [[$inst findITerm Y] getNet]
        }
      }
      set net $next
    }
    if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_out\[$chain\]"} {
      error "stitch_top_scan: [$slice getName] scan_out\[$slice_chain\] does not reach scan_out\[$chain\]"
    }

    set slice_flops [dict get $slice_length $slice_chain]
    set length [expr {$share + $slice_flops}]
    set inverted [expr {($share + [dict get $slice_parity $slice_chain]) % 2}]
    lappend summary [list $chain $length $inverted $share [$latch getName] [$slice getName] \
      $slice_chain $slice_flops]
    puts [format "stitch_top_scan: chain %2d, %4d top flops, %s, %s chain %d of %d flops, %d in all, %s" \
      $chain $share [$latch getName] [$slice getName] $slice_chain $slice_flops $length \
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
  puts "stitch_top_scan: $total top flops on 16 chains, 16 lockup latches"
}
