# Slice clock tree, then setup and hold repair at SS and FF against it
set flow_corners {slow fast}
source flow/slice/load.tcl
source flow/slice/stage_report.tcl
read_db $build/4_place.odb
read_sdc constraints/sgm_slice.sdc
set_flow_dont_use
source $kit/setRC.tcl
set_routing_layers -signal $routing(signal) -clock $routing(clock)

# The platform's clock wire RC (51 ohm/um) is several times that of the tree's layer and
# would make the tree builder plan for far more insertion delay than the wires give
set_wire_rc -clock -layer $cts(wire_layer)

# Macro clock pins off the tree
#
# The tree builder gives macros a tree of their own, clocked well ahead of the registers.
# Their pins get a branch of their own once the tree is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm $floorplan(clock_port)] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clocks $iterm
  }
}
foreach iterm $macro_clocks {
  $iterm disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins held off the tree"

clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) -sink_clustering_enable \
  -distance_between_buffers $cts(buffer_distance) \
  -macro_clustering_size $cts(gate_cluster_size) -macro_clustering_max_diameter $cts(gate_cluster_diameter)
set_propagated_clock [all_clocks]

# Branch balancing helpers
#
# Arrivals are late, at SS, on placement parasitics. A branch is judged by the middle of
# its range of arrivals, and one delay buffer (BUFx12f, about 18 ps) is the step.
set delay_master [[ord::get_db] findMaster $cts(root_buffer)]
set clock_box [[lindex [[$block findBTerm $floorplan(clock_port)] getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set delay_y [expr {[[$block getCoreArea] yMin] + int(1.08 * $dbu)}]
set delay_count 0

proc arrival_middle {pins} {
  estimate_parasitics -placement
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A delay buffer beside the clock pin, in front of the given input pin
proc insert_delay {iterm} {
  global block delay_master clock_x delay_y delay_count dbu
  set name "delaybuf_branch_$delay_count"
  set buffer [odb::dbInst_create $block $delay_master $name]
  $buffer setLocation [expr {$clock_x + ($delay_count % 8 - 4) * int(1.0 * $dbu)}] $delay_y
  $buffer setPlacementStatus PLACED
  incr delay_count
  set net [$iterm getNet]
  set out [odb::dbNet_create $block "${name}_clk"]
  $out setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $iterm connect $out
  return $buffer
}

# A buffer out of the tree, its loads moved to its input net
proc remove_delay {buffer} {
  set in [[$buffer findITerm A] getNet]
  set out [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out
}

# Registers behind a clock gate and free-running ones
#
# The builder balances the free-running registers against the gated branches with a chain
# of delay buffers ahead of their tree, and on this design its estimate of the gated
# branches overshoots. The chain is trimmed or grown until the two ranges share a middle.
set gated_pins {}
set gated_heads {}
set free_pins {}
set free_heads {}
foreach pin [get_pins -hierarchical */CLK] {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {[string match ICG* [$master getName]]} continue
  set net [$iterm getNet]
  set gated 0
  set head NULL
  while {$net ne $clock_net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set head $driver
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  if {$gated} {
    lappend gated_pins $pin
    dict set gated_heads $head 1
  } else {
    lappend free_pins $pin
    dict set free_heads $head 1
  }
}
set free_head [lindex [dict keys $free_heads] 0]
if {[llength $gated_pins] == 0 || [dict size $free_heads] != 1 || $free_head eq "NULL"
    || [dict exists $gated_heads $free_head]} {
  error "cts: expected gated registers, and free-running ones behind a root of their own"
}
for {set round 0} {$round < 12} {incr round} {
  set gated_middle [arrival_middle $gated_pins]
  set free_middle [arrival_middle $free_pins]
  puts [format "cts: free-running registers %.1f ps, gated %.1f ps, head %s" $free_middle $gated_middle \
    [$free_head getName]]
  if {$free_middle > $gated_middle + 9.0 && [string match delaybuf_* [$free_head getName]]} {
    set below {}
    foreach iterm [[[$free_head findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set below [$iterm getInst]
      }
    }
    remove_delay $free_head
    set free_head $below
  } elseif {$free_middle < $gated_middle - 9.0} {
    set free_head [insert_delay [$free_head findITerm A]]
  } else {
    break
  }
}

# Macro clock branch
#
# The macros stand in the columns, away from the free-running registers, and the tree
# builder would clock them well ahead of the registers. They get a branch of their own
# from the clock port: a buffer beside each macro's clock pins, one buffer for each
# column, a root buffer between the columns, and delay buffers at the port until the
# macros are clocked with the registers.
set macro_master [[ord::get_db] findMaster [lindex $cts(buffers) end]]
proc clock_buffer {name x y} {
  global block macro_master
  set buffer [odb::dbInst_create $block $macro_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

set macro_buffers {}
foreach iterm $macro_clocks {
  set macro [$iterm getInst]
  if {![dict exists $macro_buffers [$macro getName]]} {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro_box [$macro getBBox]
    set outward [expr {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? 1 : -1}]
    set name "clkbuf_macro_[dict size $macro_buffers]"
    set buffer [clock_buffer $name [expr {$pin_x + $outward * int(2.0 * $dbu)}] $pin_y]
    dict set macro_buffers [$macro getName] $buffer
  }
  set buffer [dict get $macro_buffers [$macro getName]]
  $iterm connect [[$buffer findITerm Y] getNet]
  puts "cts: [$macro getName]/[[$iterm getMTerm] getName] on [$buffer getName]"
}

set sides {}
dict for {macro buffer} $macro_buffers {
  lassign [$buffer getLocation] x y
  dict lappend sides [expr {$x < $clock_x ? "west" : "east"}] $buffer
}
set macro_root [clock_buffer clkbuf_macro_root $clock_x 0]
set root_y {}
dict for {side buffers} $sides {
  set xs [lmap buffer $buffers {lindex [$buffer getLocation] 0}]
  set ys [lmap buffer $buffers {lindex [$buffer getLocation] 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set column [clock_buffer "clkbuf_macro_$side" $x $y]
  foreach buffer $buffers {
    [$buffer findITerm A] connect [[$column findITerm Y] getNet]
  }
  [$column findITerm A] connect [[$macro_root findITerm Y] getNet]
  lappend root_y $y
}
$macro_root setLocation $clock_x [expr {int([tcl::mathfunc::min {*}$root_y])}]
[$macro_root findITerm A] connect $clock_net

set macro_pins {}
foreach pin [get_pins -hierarchical {*/clk */wclk */rclk}] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend macro_pins $pin
  }
}
set register_pins [concat $gated_pins $free_pins]
set macro_head $macro_root
for {set round 0} {$round < 16} {incr round} {
  set register_middle [arrival_middle $register_pins]
  set macro_middle [arrival_middle $macro_pins]
  puts [format "cts: registers %.1f ps, macros %.1f ps, %d delay buffers on the macro branch" \
    $register_middle $macro_middle $round]
  if {$macro_middle >= $register_middle - 9.0} break
  set macro_head [insert_delay [$macro_head findITerm A]]
}
detailed_placement

# Constraints again, against the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/sgm_slice.sdc
estimate_parasitics -placement
report_stage "cts, before repair"

# Setup, then hold with a margin for flat timing at the top
repair_timing -setup -setup_margin $cts(setup_margin) -repair_tns 100
repair_timing -hold -hold_margin $cts(hold_margin)

# Legal placement; new buffers get their supplies
detailed_placement
check_placement -verbose
global_connect
write_db $build/5_cts.odb

estimate_parasitics -placement
report_stage cts
report_cts
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
