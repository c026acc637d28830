# Top global route: global route and repair on its wires, antennas; the detailed route is the
# next stage (flow/top/droute.tcl), which starts from the database written here
set flow_corners {slow fast}
source flow/top/load.tcl
source flow/slice/stage_report.tcl
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/sgm_top.sdc
set_flow_settings
set_wire_rc -clock -layer $cts(wire_layer)
set_routing_layers -signal $routing(signal) -clock $routing(clock)
file mkdir $build/reports

# A wider-spaced rule for the clock tree above its registers
#
# On the second pass's global routes the south branch of the slice trunk, which runs along
# the strip under the south row's pins, had up to 2.3 times its pins' bounding box in
# guides, and the slices' pins came 70 to 215 ps later than on the clock tree stage's
# estimate (634 to 765 ps at SS against 547 to 567). A probe on that pass's clock tree
# database with twice the width and spacing on M4 to M7 for every clock net that drives no
# register or latch (1,175 nets) put the slices' pins at 558 to 605 ps and the top's
# registers at 759 to 853 ps (871 to 1,002 ps without), with no overflow (runs, "Clock
# arrivals along the trunk"). The nets to the registers keep the default rule.
#
# The width is left at the default and only the spacing doubled: on the fourth pass the
# 0.048 um wires met the default vias in shapes that the kit's rectangle-only rule on M4 to
# M7 forbids, and 5,197 such violations on 430 of the rule's nets were still there after the
# third detailed iteration, which the route never got past. The same global route with the
# spacing alone doubled had none of them, and 42,750 violations in all, after its first
# detailed iteration (66,181 with the wider wires; the third pass, without the rule, 41,093;
# runs, "Fourth top pass: hold rounds after the route from the start"). Its effect on
# insertion is not yet known.
proc clock_tree_rule {} {
  set block [ord::get_db_block]
  create_ndr -name clock_tree_1w2s -spacing {M4:M7 0.048}
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set master [[[$iterm getInst] getMaster] getName]
      foreach pattern {SDF* DFF* DHL* DLL*} {
        if {[string match $pattern $master]} {
          set drives_register 1
        }
      }
    }
    if {!$drives_register} {
      assign_ndr -ndr clock_tree_1w2s -net [$net getName]
      incr count
    }
  }
  puts "route: clock_tree_1w2s on $count clock nets that drive no register"
}
clock_tree_rule

# Global route
#
# The adjustments leave more room on M2 and M3, where the pins are reached, so that the
# detailed router is not left with crowded lower layers. The global router stops on any
# overflow that it cannot remove.
foreach {layer adjustment} $route(adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# No long runs along a slice's sides
#
# The slice obstructs M1 to M6 but for 2.16 um along each side. On the third pass the
# router ran nets from the strip to the channel between the rows up those margins: 102
# nets with single M3 runs (36 ohm/um) of 140 to 152 um at the west and east edges, and
# others on M5 there, whose loads had slews to 0.61 ns at SS after extraction (0.36 ns
# on the global routes). 90 of the 157 two-pin nets among the 230 nets over the slew
# limit had such an M3 run; one with a 145 um M5 run in the east margin still had
# 0.53 ns. No buffer can stand over a slice to split them. The margins lose their M2 to
# M5 capacity, but for a few um at each end of the side, so that a net crosses a slice
# on M7 or takes a channel between the columns, where repair can buffer it. The slice's
# pins are all on its south edge (M3, and clk on M5). A margin's outer gcell, which the
# channel beside it shares, keeps its capacity; at the die's west and east edges the
# 2.16 um between the die and the slice goes too, since the nets would move there.
# (Set here and not in the settings, which every stage reads.)
set route(margin_width) 2.1
set route(margin_outer) 0.6
set route(margin_end) 4.0
proc slice_margin_adjustment {} {
  global floorplan route
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_left [expr {double([$die xMin]) / $dbu}]
  set die_right [expr {double([$die xMax]) / $dbu}]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $floorplan(slice_master)} continue
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu + $route(margin_end)}]
    set y1 [expr {double([$box yMax]) / $dbu - $route(margin_end)}]
    set outer_left [expr {$x0 - $die_left < $floorplan(channel) / 2 ? $die_left : $x0 + $route(margin_outer)}]
    set outer_right [expr {$die_right - $x1 < $floorplan(channel) / 2 ? $die_right : $x1 - $route(margin_outer)}]
    foreach {left right} [list $outer_left [expr {$x0 + $route(margin_width)}] \
      [expr {$x1 - $route(margin_width)}] $outer_right] {
      foreach layer {M2 M3 M4 M5} {
        set_global_routing_region_adjustment [list $left $y0 $right $y1] -layer $layer -adjustment 1.0
      }
      incr count
    }
  }
  puts "route: M2 to M5 taken from $count slice side margins"
}
slice_margin_adjustment
global_route -congestion_iterations 100 -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage "global route, before repair"

# The end of an incremental route
#
# On the fourth pass the fifth round of hold cells ended its incremental route with six
# gcells in the strip one track over, and the router stopped the stage (GRT-0116). Run
# again with -allow_congestion on every incremental route, the first round's cells came
# out with setup -922.4 ps at SS and -567.8 ps at FF (as with 100 congestion iterations),
# where the same round without it had left 450 pins short of hold and no such setup
# miss. Caught, GRT-0116 leaves no routes to estimate from (EST-0005). So an incremental
# route keeps the router's own settings, and where overflow stops it the whole design is
# routed again from the start, as the first route is. An incremental route writes its
# congestion report to the file that the first route named, which is read here.
proc end_incremental_route {} {
  global build
  set report $build/reports/5_1_congestion.rpt
  file delete $report
  if {[catch {global_route -end_incremental} message]} {
    if {![string match "*GRT-0116*" $message]} {
      error $message
    }
    puts "route: incremental route ended with congestion (GRT-0116); global route again from the start"
    global_route -congestion_iterations 100 -congestion_report_file $report -verbose
    return 1
  }
  if {![file exists $report]} {
    puts "route: incremental route wrote no congestion report"
    return 0
  }
  set overflow 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr overflow
    }
  }
  close $file
  puts "route: congestion report of the incremental route: $overflow gcells over capacity"
  return 0
}

# Repair on the global routes' parasitics
#
# Slew repair, then setup repair (route(repair) 1), then with route(repair) 2 delay
# cells at each register pin that still misses hold and has the setup slack for them.
# The resizer's own hold repair found 3,205 endpoints here and had not finished its
# first iteration after 35 minutes, since every buffer reroutes its nets.
#
# The pin cells are chosen on the global routes' parasitics and inserted on the
# placement's estimate, and their nets are routed when each round's incremental route
# ends. Inserted on the global routes, each cell rerouted its nets at once, and on a
# global route that had needed extra iterations to remove its overflow one cell took over
# two minutes; chosen on the placement's estimate, which puts the clock tree 190 ps
# early, they found 7 of the pins that miss hold at FF.
proc hold_cells_on_global_routes {rounds prefix} {
  global cts dbu place build route
  set delay_cell [lindex $cts(hold_cells) end]
  set count 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -global_routing
    # Each endpoint keeps the pins of its worst min path over the scenes, by name, since
    # a path's objects last only until the next search
    set endpoints {}
    foreach scene [sta::scenes] {
      foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max $route(hold_margin)] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {[dict exists $endpoints $name] && [lindex [dict get $endpoints $name] 0] <= $slack} {
          continue
        }
        set names {}
        foreach point [get_property $path points] {
          lappend names [get_full_name [get_property $point pin]]
        }
        dict set endpoints $name [list $slack $names]
      }
    }
    # Pin hold cells go on instance pins alone. With the hold margin an output port's
    # path can come within it (the eighth pass stopped on egr_data[161], STA-2200); a
    # port that misses hold is left to the stage reports, which name it.
    #
    # Where the endpoint pin has too little setup slack for a cell, the cell goes on the
    # input pin nearest to it along the min path that has: on the eighth pass 37 of the
    # last round's 38 pins lacked it and were left (hold -18.5 ps at FF, the spill
    # arbiter's skid_lane_n into head_lane_n, whose D pins also end the grant paths). A
    # probe on that pass's routed-stage database, on the placement's estimate, found such a
    # pin on the path of each of the 103 endpoints then within the margin. A pin's setup
    # slack is the worst over every path through it, so the cell costs no path more than
    # the reserve.
    set chosen {}
    set upstream 0
    foreach name [dict keys $endpoints] {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        continue
      }
      if {[get_property $pin slack_max] < $cts(pin_hold_setup_reserve)} {
        set pin {}
        set points [lindex [dict get $endpoints $name] 1]
        for {set i [expr {[llength $points] - 2}]} {$i > 0} {incr i -1} {
          set point [get_pins -quiet [lindex $points $i]]
          if {![llength $point] || [get_property $point direction] ne "input"} {
            continue
          }
          if {[get_property $point slack_max] >= $cts(pin_hold_setup_reserve)} {
            set pin $point
            incr upstream
            break
          }
        }
      }
      if {[llength $pin]} {
        dict set chosen [get_full_name $pin] $pin
      }
    }
    set chosen [dict values $chosen]
    puts "$prefix: round $round, [dict size $endpoints] pins within $route(hold_margin) ps of a hold miss, [llength $chosen] cells, $upstream of them before the endpoint"
    if {![llength $chosen]} break
    global_route -start_incremental
    estimate_parasitics -placement
    foreach pin $chosen {
      # At the pin itself: a slice's origin, its southwest corner, stood up to 98 um
      # from its pins, and 153 cells so placed drove long wires with slews to 784 ps
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name ${prefix}_$count \
        -net_name ${prefix}_${count}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr count
    }
    detailed_placement -max_displacement $place(max_displacement)
    end_incremental_route
  }
  estimate_parasitics -global_routing
}

# Slew repair works to a limit a fifth below the Liberty's: on the third pass 73 nets of
# three or more pins (470 pins, most of them the row selects of the top's per-slice
# queues, 55 to 58 pins each) were under the limit on the global routes and up
# to 0.47 ns after extraction. (Set here and not in the settings, which every stage reads.)
set route(slew_margin) 20

# Rounds of pin hold cells: on the third pass the fourth round left 19 pins, and on the
# fourth pass the fifth round's 5 pins ended in GRT-0116
set route(hold_rounds) 4

# Margins of the repair on the global routes
#
# Every routed pass so far met setup and hold, or nearly, on the global routes and missed
# both after extraction: the third pass setup -1.5 against -60.9 ps at SS and hold -14.1
# against -27.2 ps at FF, the fifth setup -4.4 against -49.2 ps and hold +2.9 against
# -14.8 ps at SS. On the fifth pass's nets the global routes gave the data nets 5% less
# wire capacitance than the extraction, with a quarter either way by net, and the clock
# nets 9% more (runs, "Wire capacitance on the global routes against extraction"). So
# setup is repaired here to a margin of 20 ps, and pin hold cells go wherever hold is
# within 10 ps of a miss. (Set here and not in the settings, which every stage reads.)
set route(setup_margin) 20
set route(hold_margin) 10

if {$route(repair)} {
global_route -start_incremental
repair_design -slew_margin $route(slew_margin)
report_stage "global route, after slew repair"
repair_timing -setup -setup_margin $route(setup_margin) -repair_tns 100
report_stage "global route, after setup repair"
detailed_placement -max_displacement $place(max_displacement)
check_placement -verbose
global_connect
end_incremental_route
if {$route(repair) > 1} {
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
unset_dont_use [get_lib_cells $cts(hold_cells)]
hold_cells_on_global_routes $route(hold_rounds) hold_grt
report_stage "global route, after hold cells"

# Slew and setup once more, with the hold cells in. Legalization and the rounds' routes
# had left the spill arbiter's paths 54 to 100 ps short of setup and 525 pins over the slew
# limit. Buffer removal is left out, so that the hold cells stay. The hold cells get
# their supplies at the end of this incremental route: given between the two, outside
# one, they left the estimator with stale nets that no estimate cleared, and the resizer
# refused to start (EST-0104).
#
# Where that repair's incremental route ends in GRT-0116 and the design is routed again
# from the start, the new routes are not those that the repair timed (the fourth pass went
# into detailed routing so with setup -83.3 ps at SS, slews to 483 ps), so the repair runs
# again on them, up to route(reroute_repairs) times. The new routes move the clock tree
# too: routed again from the start, the fourth pass's probe came out of the repeated
# repair with hold -20.9 ps at FF (after the hold rounds' -2.7 ps), so rounds of pin hold
# cells (route(reroute_hold_rounds)) come before each repeated repair.
set route(reroute_repairs) 2
set route(reroute_hold_rounds) 2
for {set repair 0} {$repair <= $route(reroute_repairs)} {incr repair} {
  estimate_parasitics -global_routing
  if {$repair > 0} {
    report_stage "global route, routed again from the start ($repair)"
    hold_cells_on_global_routes $route(reroute_hold_rounds) hold_rr$repair
    report_stage "global route, routed again from the start ($repair), after hold cells"
  }
  global_route -start_incremental
  repair_design -slew_margin $route(slew_margin)
  repair_timing -setup -setup_margin $route(setup_margin) -repair_tns 100 -skip_buffer_removal
  detailed_placement -max_displacement $place(max_displacement)
  check_placement -verbose
  global_connect
  if {![end_incremental_route]} break
}
estimate_parasitics -global_routing
report_stage "global route, after the last repair"
}
}

# Antennas
#
# ASAP7's technology LEF has no antenna rules, so the check finds nothing. Repair runs
# only where it does find a violation.
if {[check_antennas -report_file $build/reports/5_1_antenna.rpt] > 0} {
  repair_antennas -iterations 5
  check_antennas -report_file $build/reports/5_1_antenna.rpt
}
write_db $build/5_1_grt.odb

estimate_parasitics -global_routing
report_stage "global route"
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Detailed routing only from a global route that nearly meets timing
foreach corner [sta::scenes] {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    if {$slack < $route(worst_slack_to_detail)} {
      set message [format "route: %s %s slack %.1f ps at global route, below %.1f ps" \
        $corner $side $slack $route(worst_slack_to_detail)]
      if {$route(gate)} {
        error "$message: no detailed routing"
      }
      puts "$message: the detailed route stage runs all the same, for a first pass to GDS"
    }
  }
}
