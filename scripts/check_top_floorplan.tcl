# Placed top against the floorplan and scan targets and the flow's settings
#
#   openroad -exit scripts/check_top_floorplan.tcl
#   CHECK_DB=... CHECK_NETLIST=... openroad -exit scripts/check_top_floorplan.tcl   (other inputs)
#
# Every miss, and anything that cannot be read, fails the check.
set misses {}
proc miss {text} {
  global misses shown
  lappend misses $text
  set topic [lindex [split $text :] 0]
  if {[incr shown($topic)] <= 20} {
    puts "FAIL $text"
  }
}
proc pass {text} {
  puts "PASS $text"
}
proc note {text} {
  puts "note $text"
}

# The specification's top-level targets
#
# "Roughly 2 to 1" is taken as 1.6 to 2.4, and "clk at the southwest corner" as within
# 10 um of it along the south or west edge.
set target(aspect_low) 1.6
set target(aspect_high) 2.4
set target(channel) 12.0
set target(strip) 35.0
set target(top_layer) M7
set target(power_layers) {M8 M9}
set target(chains) 16
set target(clock_corner) 10.0
set target(sides) {
  ing_* bottom
  egr_* bottom
  spl_* bottom
  ahb_* left
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc check_top_floorplan {} {
  global floorplan pins routing target block dbu tech
  source flow/top/settings.tcl

  # Settings against the targets
  set setting_misses [llength $::misses]
  if {$floorplan(channel) > $target(channel)} {
    miss "settings: channel $floorplan(channel) um, the target is at most $target(channel) um"
  }
  if {$floorplan(strip) < $target(strip) - 1e-6} {
    miss "settings: strip $floorplan(strip) um, the plan's is $target(strip) um"
  }
  foreach layers [list $routing(signal) $routing(clock)] {
    if {![regexp {^M([1-9])-M([1-9])$} $layers -> low high] || "M$high" ne $target(top_layer)} {
      miss "settings: routing layers $layers do not end on $target(top_layer)"
    }
  }
  foreach group {ingress_layer egress_layer spill_layer corner_layer ahb_layer} {
    if {![regexp {^M([1-9])$} $pins($group) -> level] || $level > 7} {
      miss "settings: pins($group) is $pins($group), above $target(top_layer)"
    }
  }
  if {$pins(clock_port) ne "clk"} {
    miss "settings: pins(clock_port) is $pins(clock_port), not clk"
  }
  if {[llength $::misses] == $setting_misses} {
    pass "settings: channels $floorplan(channel) um, strip $floorplan(strip) um at [expr {round(100 * $floorplan(strip_utilization))}]%, signal $routing(signal), clock $routing(clock)"
  }

  set db_file build/sgm_top/4_place.odb
  if {[info exists ::env(CHECK_DB)]} {
    set db_file $::env(CHECK_DB)
  }
  set netlist build/sgm_top_synth/1_synth.v
  if {[info exists ::env(CHECK_NETLIST)]} {
    set netlist $::env(CHECK_NETLIST)
  }
  foreach file [list $db_file $netlist] {
    if {![file exists $file]} {
      error "no file $file"
    }
  }
  read_db $db_file
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$db_file holds no block"
  }
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  if {$row eq ""} {
    error "$db_file has no rows"
  }
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]

  # Outline
  set aspect [expr {double([$die dx]) / [$die dy]}]
  set outline [format "die %.3f x %.3f um, %.2f to 1" [um [$die dx]] [um [$die dy]] $aspect]
  if {$aspect < $target(aspect_low) || $aspect > $target(aspect_high)} {
    miss "outline: $outline, not roughly 2 to 1"
  } else {
    pass "outline: $outline"
  }

  # Slices: eight, R0, fixed, 2 x 4 from the southwest, the array flush with the core's
  # west, east and north edges, above the strip
  set slices {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] ne $floorplan(slice_master) || ![regexp {^u_slice_([0-7])$} [$inst getName] -> index]} {
      miss "slices: unexpected block [$inst getName] ([$master getName])"
      continue
    }
    dict set slices $index $inst
  }
  if {[dict size $slices] != 8} {
    error "[dict size $slices] slices, expected u_slice_0 to u_slice_7"
  }
  set slice_misses [llength $::misses]
  dict for {index inst} $slices {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
      miss "slices: [$inst getName] is [$inst getOrient], the plan places every slice R0"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      miss "slices: [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      miss "slices: [$inst getName] is off the placement grid"
    }
    foreach other [dict values $slices] {
      if {$other ne $inst && [boxes_overlap $box [$other getBBox]]} {
        miss "slices: [$inst getName] overlaps [$other getName]"
      }
    }
  }
  for {set column 0} {$column < 4} {incr column} {
    set south [[dict get $slices $column] getBBox]
    set north [[dict get $slices [expr {$column + 4}]] getBBox]
    if {[$south xMin] != [$north xMin]} {
      miss "slices: u_slice_$column and u_slice_[expr {$column + 4}] do not share a column"
    }
    set gap [expr {[$north yMin] - [$south yMax]}]
    if {$gap <= 0 || [um $gap] > $target(channel) + 1e-6} {
      miss [format "channels: %.3f um between the rows in column %d, at most %.1f" [um $gap] $column $target(channel)]
    }
    if {$column < 3} {
      set east [[dict get $slices [expr {$column + 1}]] getBBox]
      set gap [expr {[$east xMin] - [$south xMax]}]
      if {$gap <= 0 || [um $gap] > $target(channel) + 1e-6} {
        miss [format "channels: %.3f um between columns %d and %d, at most %.1f" [um $gap] $column [expr {$column + 1}] $target(channel)]
      }
    }
    if {[$south yMin] != [[[dict get $slices 0] getBBox] yMin]} {
      miss "slices: u_slice_$column is not in the south row"
    }
  }
  set west_edge [[[dict get $slices 0] getBBox] xMin]
  set east_edge [[[dict get $slices 3] getBBox] xMax]
  set north_edge [[[dict get $slices 4] getBBox] yMax]
  set strip_top [[[dict get $slices 0] getBBox] yMin]
  if {$west_edge != [$core xMin] || $east_edge != [$core xMax] || $north_edge != [$core yMax]} {
    miss "slices: the array is not flush with the core's west, east and north edges"
  }
  set strip_depth [um [expr {$strip_top - [$core yMin]}]]
  if {$strip_depth < $target(strip) - 1e-6} {
    miss [format "strip: %.3f um deep, the plan's is %.1f um" $strip_depth $target(strip)]
  }
  if {[llength $::misses] == $slice_misses} {
    set pitch_x [um [expr {[[[dict get $slices 1] getBBox] xMin] - $west_edge}]]
    set slice_width [um [[[dict get $slices 0] getBBox] getDX]]
    pass [format "slices: 2 x 4, R0, fixed, channels %.3f and %.3f um, strip %.3f um" \
      [expr {$pitch_x - $slice_width}] [um [expr {[[[dict get $slices 4] getBBox] yMin] - [[[dict get $slices 0] getBBox] yMax]}]] \
      $strip_depth]
  }

  # Starting utilization of the strip: the synthesized netlist's own cells, with every
  # plain flop as the scan flop that replaces it
  set area [netlist_area $netlist]
  set strip_area [expr {[um [$core dx]] * $strip_depth}]
  set start [expr {$area / $strip_area}]
  set text [format "%.1f%% of the strip at the start (cells %.1f um2 with scan flops, strip %.3f x %.3f um), target %.0f%%" \
    [expr {100 * $start}] $area [um [$core dx]] $strip_depth [expr {100 * $floorplan(strip_utilization)}]]
  if {$start > $floorplan(strip_utilization) + 1e-6} {
    miss "utilization: $text"
  } elseif {$strip_depth > $target(strip) + 2.0 && $start < $floorplan(strip_utilization) - 0.02} {
    miss "utilization: $text, and the strip is deeper than both need"
  } else {
    pass "utilization: $text"
  }
  set placed 0.0
  set outside_strip 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set placed [expr {$placed + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set free [expr {[um [$core dx]] * [um [$core dy]] - 8 * [um [[[dict get $slices 0] getBBox] getDX]] * [um [[[dict get $slices 0] getBBox] getDY]]}]
  note [format "utilization: placed cells and taps %.1f um2, %.1f%% of the core outside the slices" $placed [expr {100 * $placed / $free}]]

  # Keep-outs: no cell or row in a slice's halo
  set halo_x [expr {round($floorplan(halo_x) * $dbu)}]
  set halo_y [expr {round($floorplan(halo_y) * $dbu)}]
  set keepouts {}
  foreach inst [dict values $slices] {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] [$inst getName]]
  }
  set intruders 0
  set unplaced 0
  set taps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match $floorplan(tap_master) [$master getName]]} {
      incr taps
    }
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1 name
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        incr intruders
        if {$intruders <= 5} {
          miss "keep-outs: [$inst getName] lies in the halo of $name"
        }
      }
    }
  }
  set row_misses 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1 name
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        incr row_misses
      }
    }
  }
  if {$intruders > 5} {
    miss "keep-outs: $intruders cells in slice halos in all"
  }
  if {$row_misses} {
    miss "keep-outs: $row_misses rows reach into a slice halo"
  }
  if {$unplaced} {
    miss "placement: $unplaced cells not placed"
  }
  if {$taps == 0} {
    miss "rows: no $floorplan(tap_master) in the layout"
  }
  if {!$intruders && !$row_misses && !$unplaced && $taps} {
    pass "keep-outs: no cell or row within $floorplan(halo_x) x $floorplan(halo_y) um of a slice, $taps taps"
  }

  # Pins: the plan's sides, clk at the southwest corner, layers from the settings
  set top_level [[$tech findLayer $target(top_layer)] getRoutingLevel]
  set pin_misses [llength $::misses]
  set sides {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set bpins [$term getBPins]
    if {![llength $bpins]} {
      miss "pins: $name has no pin"
      continue
    }
    set box [[lindex $bpins 0] getBBox]
    set side [edge_side $box $die]
    dict incr sides $side
    foreach bpin $bpins {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
          miss "pins: $name on [[$shape getTechLayer] getName], above $target(top_layer)"
        }
      }
    }
    set wanted ""
    foreach {pattern edge} $target(sides) {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
    if {$wanted ne "" && $side ne $wanted} {
      miss "pins: $name is on the $side edge, the plan puts it on the $wanted edge"
    }
    if {$side eq "none"} {
      miss "pins: $name is on no edge of the die"
    }
  }
  set clock_term [$block findBTerm $pins(clock_port)]
  if {$clock_term eq "NULL" || ![llength [$clock_term getBPins]]} {
    miss "pins: no placed $pins(clock_port)"
  } else {
    set box [[lindex [$clock_term getBPins] 0] getBBox]
    set distance [um [expr {max([$box xMin] - [$die xMin], [$box yMin] - [$die yMin])}]]
    if {$distance > $target(clock_corner)} {
      miss [format "pins: %s is %.1f um from the southwest corner, at most %.1f" $pins(clock_port) $distance $target(clock_corner)]
    }
  }
  if {[llength $::misses] == $pin_misses} {
    pass "pins: ingress, egress and spill on the south edge, AHB on the west edge, clk at the southwest corner,\
      all within $target(top_layer) ([join [lmap {side count} $sides {format "%s %d" $side $count}] ", "])"
  }

  # Routing layers: the block's limit, and M8 and M9 for the supplies alone
  set layer_misses [llength $::misses]
  set max_level [$block getMaxRoutingLayer]
  if {$max_level <= 0 || $max_level > $top_level} {
    miss "routing: the block's top routing layer is level $max_level, expected at most $target(top_layer)"
  }
  set power_shapes {}
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} continue
        set layer_name [[$shape getTechLayer] getName]
        if {$layer_name ni $target(power_layers)} continue
        if {$supply} {
          dict incr power_shapes $layer_name
        } else {
          miss "routing: signal net [$net getName] has a special wire on $layer_name"
        }
      }
    }
  }
  foreach layer_name $target(power_layers) {
    if {![dict exists $power_shapes $layer_name]} {
      miss "routing: no supply strap on $layer_name"
    }
  }
  if {[llength $::misses] == $layer_misses} {
    pass "routing: signals to $target(top_layer), [join [lmap {layer count} $power_shapes {format "%d supply straps on %s" $count $layer}] " and "]"
  }

  check_scan $slices
}

# Scan: every flop but the synchronizer's on a chain, enables on scan_en, and 16 chains
# that each pass the top's flops and one slice chain, with a lockup latch at each crossing
proc check_scan {slices} {
  global target block
  set scan_misses [llength $::misses]
  set enable_nets [buffer_tree [[$block findBTerm scan_en] getNet]]
  set flops {}
  set synchronizer {}
  set gates 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x} $master]} {
      dict set flops [$inst getName] 0
      if {[[$inst findITerm SE] getNet] ni $enable_nets} {
        miss "scan: [$inst getName] has SE off scan_en"
      }
    } elseif {[regexp {^DFF[HL]Q} $master]} {
      miss "scan: [$inst getName] is a plain $master"
    } elseif {[regexp {^DFFASRHQN} $master]} {
      lappend synchronizer [$inst getName]
    } elseif {[regexp {^ICGx} $master]} {
      incr gates
      if {[[$inst findITerm SE] getNet] ni $enable_nets} {
        miss "scan: clock gate [$inst getName] has SE off scan_en"
      }
    }
  }
  if {![dict size $flops]} {
    miss "scan: no scan flops"
    return
  }
  foreach name $synchronizer {
    if {![string match "*u_reset_sync*" $name]} {
      miss "scan: $name has an asynchronous reset and is outside the reset synchronizer"
    }
  }

  # Chains, from each scan_in port
  set slice_ports {}
  set total_top 0
  set lengths {}
  for {set chain 0} {$chain < $target(chains)} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      miss "scan: no scan_in\[$chain\]"
      continue
    }
    set net [$term getNet]
    set previous port
    set top_flops 0
    set latches 0
    set passed {}
    set steps 0
    set ended 0
    while {$steps < [dict size $flops] + 1000} {
      incr steps
      set next [chain_next $net]
      if {[llength $next] != 1} {
        miss "scan: chain $chain splits or ends at net [$net getName] ([llength $next] scan loads)"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "out"} {
        if {[$object getName] ne "scan_out\[$chain\]"} {
          miss "scan: chain $chain ends at [$object getName]"
        }
        set ended 1
        break
      }
      set inst [$object getInst]
      set name [$inst getName]
      if {$kind eq "flop"} {
        if {$previous eq "slice"} {
          miss "scan: chain $chain leaves [lindex $passed end] into $name without a lockup latch"
        }
        if {[dict get $flops $name]} {
          miss "scan: $name is reached twice"
          break
        }
        dict set flops $name 1
        incr top_flops
        set previous flop
        set net [output_net $inst]
      } elseif {$kind eq "latch"} {
        incr latches
        set previous latch
        set net [[$inst findITerm Q] getNet]
      } elseif {$kind eq "slice"} {
        set port [[$object getMTerm] getName]
        if {$previous in {flop slice}} {
          miss "scan: chain $chain enters $name/$port without a lockup latch"
        }
        regexp {\[(\d+)\]} $port -> index
        dict lappend slice_ports "$name/$index" $chain
        lappend passed "$name/$port"
        set previous slice
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      } elseif {$kind eq "synchronizer"} {
        miss "scan: chain $chain passes the reset synchronizer's $name"
        break
      }
      if {$net eq "NULL"} {
        miss "scan: chain $chain stops at an unconnected output of $name"
        break
      }
    }
    if {!$ended} {
      continue
    }
    incr total_top $top_flops
    lappend lengths $top_flops
    set wanted "u_slice_[expr {$chain / 2}]/scan_in\[[expr {$chain % 2}]\]"
    if {$passed ne [list $wanted]} {
      miss "scan: chain $chain passes {$passed}, the plan's chain passes $wanted"
    }
    if {$top_flops == 0} {
      miss "scan: chain $chain passes none of the top's flops"
    }
  }
  set off_chain 0
  dict for {name on} $flops {
    if {!$on} {
      incr off_chain
    }
  }
  if {$off_chain} {
    miss "scan: $off_chain of [dict size $flops] scan flops of the top are on no chain"
  }
  if {[llength $::misses] == $scan_misses} {
    pass "scan: $target(chains) chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]\
      of the top's flops, each through one slice chain behind lockup latches, $gates clock gates and\
      [dict size $flops] scan flops on scan_en, synchronizer off the chains"
  }
}

# Nets of a buffer tree from its root net
proc buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Scan loads of a net, through buffers: {kind object} each
proc chain_next {net} {
  set found {}
  foreach tree_net [buffer_tree $net] {
    foreach term [$tree_net getBTerms] {
      if {[$term getIoType] eq "OUTPUT" && [string match "scan_out*" [$term getName]]} {
        lappend found [list out $term]
      }
    }
    foreach iterm [$tree_net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDF[HL]x} $master_name] && $pin eq "SI"} {
        lappend found [list flop $iterm]
      } elseif {[regexp {^DLLx} $master_name] && $pin eq "D"} {
        lappend found [list latch $iterm]
      } elseif {[$master isBlock] && [string match "scan_in*" $pin]} {
        lappend found [list slice $iterm]
      } elseif {[regexp {^DFFASRHQN} $master_name] && $pin eq "D"} {
        lappend found [list synchronizer $iterm]
      }
    }
  }
  return $found
}

proc output_net {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Area of the top's own cells in the synthesized netlist, hierarchy expanded, each
# plain flop outside the synchronizer counted as its scan twin
proc netlist_area {netlist} {
  set file [open $netlist]
  set modules {}
  set module ""
  while {[gets $file line] >= 0} {
    if {[regexp {^module[ \t]+\\?([^ \t(]+)} $line -> name]} {
      set module $name
      dict set modules $module {}
    } elseif {[string match "endmodule*" $line]} {
      set module ""
    } elseif {$module ne "" && [regexp {^[ \t]+\\?(\S+)[ \t]+\S+[ \t]*\($} $line -> master]} {
      dict lappend modules $module $master
    }
  }
  close $file
  if {![dict exists $modules sgm_top]} {
    error "$netlist holds no module sgm_top"
  }
  return [module_area sgm_top $modules]
}
proc module_area {name modules} {
  set area 0.0
  foreach master_name [dict get $modules $name] {
    if {[dict exists $modules $master_name]} {
      set area [expr {$area + [module_area $master_name $modules]}]
      continue
    }
    if {![string match "*u_reset_sync*" $name]} {
      regsub {^DFF(H|L)QNx([123])_} $master_name {SDF\1x\2_} master_name
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "netlist: $master_name is neither a cell nor a module"
    }
    if {[$master isBlock]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc edge_side {box die} {
  if {[$box yMin] <= [$die yMin]} {
    return bottom
  }
  if {[$box xMin] <= [$die xMin]} {
    return left
  }
  if {[$box xMax] >= [$die xMax]} {
    return right
  }
  if {[$box yMax] >= [$die yMax]} {
    return top
  }
  return none
}
proc boxes_overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

if {[catch check_top_floorplan message]} {
  miss "could not finish: $message"
}
foreach topic [lsort [array names shown]] {
  if {$shown($topic) > 20} {
    puts "FAIL $topic: [expr {$shown($topic) - 20}] more misses not shown"
  }
}
if {[llength $misses]} {
  puts "check_top_floorplan: FAIL, [llength $misses] misses"
  exit 1
}
puts "check_top_floorplan: PASS"
exit 0
