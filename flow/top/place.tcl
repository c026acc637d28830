# Top placement: pins clear of the grid, the top's logic in the strip, repair, timing at SS
source flow/top/load.tcl
read_db $build/3_pdn.odb
read_sdc constraints/sgm_top.sdc
set_flow_settings
set_routing_layers -signal $routing(signal) -clock $routing(clock)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Tracks of a layer between lo and hi on one edge that no supply strap of that layer,
# starting at the core's edge, blocks
proc free_tracks {layer_name edge lo hi} {
  global block core tech
  set layer [$tech findLayer $layer_name]
  set keep_out [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  if {$edge eq "bottom"} {
    set tracks [[$block findTrackGrid $layer] getGridX]
  } else {
    set tracks [[$block findTrackGrid $layer] getGridY]
  }
  set blocked {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {$edge eq "bottom" && [$box yMin] <= [$core yMin]} {
          lappend blocked [list [expr {[$box xMin] - $keep_out}] [expr {[$box xMax] + $keep_out}]]
        } elseif {$edge eq "left" && [$box xMin] <= [$core xMin]} {
          lappend blocked [list [expr {[$box yMin] - $keep_out}] [expr {[$box yMax] + $keep_out}]]
        }
      }
    }
  }
  set free {}
  foreach track $tracks {
    if {$track < $lo || $track > $hi} continue
    set clear 1
    foreach span $blocked {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  return $free
}

# One group spread evenly over the free tracks of its span, in bit order
proc place_group {names layer_name edge lo hi} {
  global die
  set names [lsort -dictionary $names]
  set tracks [free_tracks $layer_name $edge [expr {round($lo)}] [expr {round($hi)}]]
  set count [llength $names]
  if {[llength $tracks] < $count} {
    error "place: $count pins need more than the [llength $tracks] free $layer_name tracks on the $edge edge"
  }
  for {set index 0} {$index < $count} {incr index} {
    set track [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
    if {$edge eq "bottom"} {
      set location [list [um $track] [um [$die yMin]]]
    } else {
      set location [list [um [$die xMin]] [um $track]]
    }
    place_pin -pin_name [lindex $names $index] -layer $layer_name -location $location \
      -force_to_die_boundary -placed_status
  }
}

proc port_names {pattern} {
  return [lmap port [get_ports $pattern] {get_full_name $port}]
}

# Slice columns, from the placed slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $floorplan(slice_master)} continue
  regexp {u_slice_([0-9]+)$} [$inst getName] -> index
  lappend slices [list $index [$inst getBBox]]
}
set slices [lsort -integer -index 0 $slices]
proc column_x {column fraction} {
  set box [lindex $::slices $column 1]
  return [expr {[$box xMin] + $fraction * [$box getDX]}]
}
set strip_top [[lindex $slices 0 1] yMin]

# Pins
#
# The south edge carries about 1,100 pins on two vertical layers. Ingress enters its
# middle on M5, since every lane can go to every slice. Egress lane s leaves on M7
# below the column of slice s, and spill at the east end on M5. AHB is on the west
# edge within the strip's height, since the slices above leave only the die margin
# to route in, and the clock with the test and reset inputs is at the southwest
# corner.
set corner_x [$core xMin]
place_group $pins(clock_port) $pins(corner_layer) bottom $corner_x [expr {$corner_x + 2 * $dbu}]
place_group [port_names {scan_clk rst_n test_mode scan_en scan_in* scan_out*}] $pins(corner_layer) \
  bottom [expr {$corner_x + 2 * $dbu}] [expr {$corner_x + 30 * $dbu}]
place_group [port_names {ing_*}] $pins(ingress_layer) bottom [column_x 0 0.5] [column_x 3 0.5]
place_group [port_names {spl_*}] $pins(spill_layer) bottom [column_x 3 0.55] [column_x 3 0.95]
for {set lane 0} {$lane < 8} {incr lane} {
  set start [expr {0.02 + 0.5 * ($lane / 4)}]
  set bits {}
  for {set bit [expr {64 * $lane}]} {$bit < 64 * $lane + 64} {incr bit} {
    lappend bits "egr_data\[$bit\]"
  }
  place_group $bits $pins(egress_layer) bottom [column_x [expr {$lane % 4}] $start] \
    [column_x [expr {$lane % 4}] [expr {$start + 0.45}]]
}
place_group {egr_valid egr_credit} $pins(egress_layer) bottom [column_x 1 0.98] [column_x 2 -0.02]
place_group [port_names {ahb_*}] $pins(ahb_layer) left [$core yMin] [expr {$strip_top - 1 * $dbu}]

set unplaced {}
foreach term [$block getBTerms] {
  if {[llength [$term getBPins]] == 0} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced] > 0} {
  error "place: no place for pins $unplaced"
}

# Constant inputs get a tie cell each, beside their pin
foreach tie [get_lib_pins -quiet {TIELOx1_ASAP7_75t_*/L TIEHIx1_ASAP7_75t_*/H}] {
  set cell [get_name [get_property $tie lib_cell]]
  if {[llength [get_cells -quiet -hierarchical -filter "ref_name == $cell"]] > 0} {
    repair_tie_fanout -separation 1 $tie
  }
}

# Global placement
#
# The floorplan's soft blockages keep the logic out of the channels here.
global_placement -timing_driven -routability_driven -density $place(density)

# Scan chains by location: each through one slice chain, then a share of the top's flops,
# with a lockup latch at each crossing of the slice's edge
source scripts/top_scan_stitch.tcl
stitch_top_scan $build/scan_chains.txt $scan_chain(slice_listing) $scan_chain(column_width)

# Port buffers
#
# Hold repair puts delay only behind a cell, so an input that drives its registers
# straight keeps its hold miss, and sign-off wants a buffer at every switching port.
buffer_ports -inputs -outputs

# Slew, capacitance and fanout; repair buffers may stand in the channels
estimate_parasitics -placement
repair_design -max_wire_length $place(max_wire_length)
detailed_placement -max_displacement $place(max_displacement)

# A second round, since buffers that repair put over a slice were legalized into the
# strip or a channel, far from the wire they were meant to split
estimate_parasitics -placement
repair_design -max_wire_length $place(max_wire_length)

# Legal placement
detailed_placement -max_displacement $place(max_displacement)
optimize_mirroring
check_placement -verbose
write_db $build/4_place.odb

# Timing at SS, ideal clock, with the SDC's 5% OCV and uncertainty
#
# The flow's mode leaves scan_en and test_mode free, and both are constant in every
# sign-off mode, so their paths are reported as a group of their own.
estimate_parasitics -placement
group_path -name static_inputs -from [get_ports {scan_en test_mode}]
file mkdir $build/reports
report_units
puts [format "place: worst setup slack %.1f ps, total negative slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
foreach group {clk static_inputs} {
  set path [lindex [find_timing_paths -path_delay max -path_group $group -group_path_count 1] 0]
  if {$path ne ""} {
    puts [format "place: %s worst setup slack %.1f ps, endpoint %s" $group \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew input_pins} -digits 1 > $build/reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
