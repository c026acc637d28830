# Top detailed route, from the global route stage's database, then the hold ECO
#
# A stage of its own, so that the global route and its repairs (about half an hour to an
# hour) and the detailed route (about four hours on fourteen threads) can run in different
# sessions. The detailed router takes its guides from the global route stage's database,
# as the flow's own detailed route stage does.
set flow_corners {slow fast}
source flow/top/load.tcl
source flow/slice/stage_report.tcl
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_sdc constraints/sgm_top.sdc
set_flow_settings
set_wire_rc -clock -layer $cts(wire_layer)
set_routing_layers -signal $routing(signal) -clock $routing(clock)
file mkdir $build/reports

# Detailed route
#
# The router stops after its twentieth iteration, converged or not. The slice reached
# no violations at its eighth; the top's three first iterations took 46 to 70 minutes
# each on eight threads. (Set here and not in the settings, which every stage reads.)
# The router's violations are written after every iteration, so that a run that is
# stopped still shows where they are. A run that has not converged by the last
# iteration is written all the same, for the first pass to GDS.
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter 20 -verbose 1
proc count_route_violations {file} {
  set violations 0
  set report [open $file]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
  return $violations
}
puts "route: [count_route_violations $build/reports/5_2_route_drc.rpt] violations after detailed routing"
check_antennas -report_file $build/reports/5_2_antenna.rpt
write_db $build/5_2_route.odb

# Hold ECO on the detailed routes, in the routing session
#
# A separate stage that read the routed database in a new session (flow/top/eco.tcl, the
# third pass's probe) had its detailed router start the whole die again: 284,089
# violations at a tenth of its first iteration, against 1,427 there in the stage's own
# detailed route. In the session that routed, the global router still holds its routes
# and the detailed router its design, so the second detailed route should take up only
# the nets whose wires are cut, as the routing flow's antenna repair after detailed
# routing does (not yet seen on this design). Delay cells go to the register pins that
# miss hold on the extracted parasitics and have the setup slack for them; routed cells
# stay where they are.
proc hold_eco_on_detailed_routes {prefix} {
  global build kit cts place flow_corners
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $build/reports/5_3_eco.spef
  foreach corner $flow_corners {
    read_spef -corner $corner $build/reports/5_3_eco.spef
  }
  report_stage "detailed route, extracted"
  set delay_cell [lindex $cts(hold_cells) end]
  set endpoints {}
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max 0] {
      dict set endpoints [get_full_name [get_property $path endpoint]] 1
    }
  }
  set chosen {}
  foreach name [dict keys $endpoints] {
    set pin [get_pins $name]
    if {[get_property $pin slack_max] >= $cts(pin_hold_setup_reserve)} {
      lappend chosen $pin
    }
  }
  puts "$prefix: [dict size $endpoints] pins miss hold, [llength $chosen] with the setup slack for a cell"
  if {![llength $chosen]} {
    return 0
  }
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  set count 0
  foreach pin $chosen {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name ${prefix}_$count \
      -net_name ${prefix}_${count}_net -location [list $x $y]
    incr count
  }
  detailed_placement -max_displacement $place(max_displacement)
  check_placement -verbose
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect
  set cut 0
  foreach inst [$block getInsts] {
    if {![string match ${prefix}_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cut
      }
    }
  }
  puts "$prefix: $count cells, $cut nets lose their wires"
  global_route -end_incremental
  detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter 20 -verbose 1
  return $count
}

# The routed database is written before the ECO, so that a stop in it leaves the detailed
# route. route(eco) 0 leaves the ECO out. (Set here and not in the settings, which every
# stage reads.) On the fifth pass the ECO, in the routing session, put 99 delay cells in,
# and its detailed route then began with pin access of every instance; it was stopped there
# for time, before its first iteration (runs, "Fifth top pass"). In a new session the
# detailed router takes every net up again (runs, "Hold ECO in a new session on the fifth
# pass (probe)"). Whether it routes only the cut nets in the session that routed is not yet
# known, and a detailed route of the whole die would take this stage twice as long, so the
# ECO is left out; the database is written again only if the ECO's detailed route ends
# with no violation.
set route(eco) 0
if {$route(eco)} {
  if {[hold_eco_on_detailed_routes hold_eco] > 0} {
    set violations [count_route_violations $build/reports/5_3_eco_drc.rpt]
    puts "route: $violations violations after the ECO's detailed routing"
    if {$violations == 0} {
      check_antennas -report_file $build/reports/5_3_antenna.rpt
      write_db $build/5_2_route.odb
    } else {
      puts "route: the ECO's detailed route is not written; 5_2_route.odb stays the detailed route before it"
    }
  }
}
