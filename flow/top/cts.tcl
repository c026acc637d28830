# Top clock tree, a balanced trunk to the slices, then setup and hold repair at SS and FF
set flow_corners {slow fast}
source flow/top/load.tcl
source flow/slice/stage_report.tcl
read_db $build/4_place.odb
read_sdc constraints/sgm_top.sdc
set_flow_settings
set_routing_layers -signal $routing(signal) -clock $routing(clock)

# The platform's clock wire RC (51 ohm/um) is several times that of the tree's layer
set_wire_rc -clock -layer $cts(wire_layer)

set block [ord::get_db_block]
set db [ord::get_db]
set root_net [[[$block findInst $cts(root_cell)] findITerm Y] getNet]

# Slice clock pins off the tree
#
# With the slices among its sinks the builder balanced everything against their
# Liberty insertion delay through 300 delay buffers, and ran leaf wires of 300 um to
# their pins. The slices get a trunk of their own instead, built below.
set slice_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $floorplan(slice_master)} continue
  set iterm [$inst findITerm $pins(clock_port)]
  $iterm disconnect
  lappend slice_clocks $iterm
}
puts "cts: [llength $slice_clocks] slice clock pins held off the tree"

# Tree for the top's registers and clock gates
#
# With the clock gates' insertion delay in view, the builder put the 281 gates on a tree of
# their own (clk_root, with the macros) and the 4,417 free flops on another (clk_root_regs),
# parting just behind the clock mux, about 440 ps before the flops at SS. A path between
# a gated and a free flop then carried the 5% derate on both unshared branches, and the
# spill arbiter's grant paths missed setup by 49.2 ps after extraction on the fifth pass
# (runs, "Fifth top pass"). -no_insertion_delay builds one tree over gates and free flops
# alike, so that a gate hangs beside its unit's free flops; the leaf rounds below then
# delay the free flops by what a gate and its branch add. On the fifth pass's placement,
# before repair, the shared clock path of the worst hold path at SS (u_ingress/capture_data
# into the ingress payload rows) gave back 56.1 ps of reconvergence pessimism against
# 46.4 ps with two trees, and its hold slack rose from 16.7 to 42.8 ps (runs, "One clock
# tree for the clock gates and the free flops (probe)").
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) -sink_clustering_enable \
  -no_insertion_delay -distance_between_buffers $cts(buffer_distance)
set root_net [[[$block findInst $cts(root_cell)] findITerm Y] getNet]

set dbu [$block getDbUnitsPerMicron]
proc trunk_buffer {name x y input_net} {
  global block db cts
  set inst [odb::dbInst_create $block [$db findMaster $cts(root_buffer)] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers from one point to another, no wire between them longer than the repeater
# distance; the last stands at the far point, and its output net is returned
proc trunk_path {name from_x from_y to_x to_y input_net} {
  global cts dbu
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {max(1, int(ceil(double($length) / ($cts(repeater_distance) * $dbu))))}]
  set net $input_net
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set suffix [expr {$index == $count ? "" : "_$index"}]
    set net [trunk_buffer $name$suffix [expr {$from_x + $fraction * ($to_x - $from_x)}] \
      [expr {$from_y + $fraction * ($to_y - $from_y)}] $net]
  }
  return $net
}

# Long register leaves split
#
# On the third pass's routed layout the 32 register clock pins over the 60 ps limit at TT
# hung on leaves that the tree builder had strung along the top's register strips (nets of
# 8 to 24 sinks in boxes of 54 to 138 um by 3 to 6 um; 162 ps at u_egress/early_q[6], on a
# 105 um leaf) and on two nets of four lockup latches 206 um apart. A leaf (a net from a
# buffer to no buffer, clock gate or slice) that spans more than cts(leaf_span) is cut
# into runs of sinks along its long side, each run with a buffer of the leaf's own cell at
# its centre, driven from the leaf buffer's input net. The leaf rounds below then balance
# the new leaves with the rest. On the fourth pass's placement, on the clock tree stage's
# estimate, the register clock pins over 60 ps fell from 26 to none (worst 48.6 ps), with
# insertion and skew at SS unchanged (745.4 and 232.8 ps; runs, "Clock slew at the top's
# register leaves"). cts(leaf_span) is set here and not in the settings, which every
# stage reads. On the sixth pass's global route the runs of one leaf of 518 um, all fed
# from the leaf's input net, left that net with slews of 413 to 431 ps at four buffers'
# inputs; a run that stands further than the repeater distance from the leaf's driver is
# now fed through repeaters.
proc split_long_leaves {} {
  global block cts dbu floorplan
  set count 0
  set leaves 0
  set feeds 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master] || $master eq $floorplan(slice_master)} {
        set leaf 0
        break
      }
      lappend sinks [list $iterm {*}[pin_centre $iterm]]
    }
    if {!$leaf || [llength $sinks] < 2} continue
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span [expr {double($dx + $dy) / $dbu}]
    if {$span <= $cts(leaf_span)} continue
    set runs [expr {min([llength $sinks], int(ceil($span / $cts(leaf_span))))}]
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
    set input_net [[$inst findITerm A] getNet]
    set upper [$input_net getFirstOutput]
    set total [llength $sorted]
    incr leaves
    for {set run 0} {$run < $runs} {incr run} {
      set first [expr {$run * $total / $runs}]
      set last [expr {($run + 1) * $total / $runs - 1}]
      set group [lrange $sorted $first $last]
      set x [expr {round(([tcl::mathfunc::min {*}[lmap s $group {lindex $s 1}]] + [tcl::mathfunc::max {*}[lmap s $group {lindex $s 1}]]) / 2.0)}]
      set y [expr {round(([tcl::mathfunc::min {*}[lmap s $group {lindex $s 2}]] + [tcl::mathfunc::max {*}[lmap s $group {lindex $s 2}]]) / 2.0)}]
      # A run's buffer that stands further from the leaf's driver than the repeater distance
      # is fed through repeaters of its own
      set feed $input_net
      if {$upper ne "NULL"} {
        lassign [pin_centre $upper] upper_x upper_y
        if {abs($x - $upper_x) + abs($y - $upper_y) > $cts(repeater_distance) * $dbu} {
          set feed [trunk_path clkbuf_feed_${leaves}_$run $upper_x $upper_y $x $y $input_net]
          incr feeds
        }
      }
      if {$run == 0} {
        $inst setLocation $x $y
        if {$feed ne $input_net} {
          [$inst findITerm A] disconnect
          [$inst findITerm A] connect $feed
        }
        continue
      }
      set name clkbuf_split_$count
      set new [odb::dbInst_create $block [$inst getMaster] $name]
      $new setLocation $x $y
      $new setPlacementStatus PLACED
      [$new findITerm A] connect $feed
      set output [odb::dbNet_create $block ${name}_clk]
      $output setSigType CLOCK
      [$new findITerm Y] connect $output
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $output
      }
      incr count
    }
  }
  puts "cts: $leaves register leaves longer than $cts(leaf_span) um split, $count buffers added, $feeds runs fed through repeaters"
}
# Free flops apart from the clock gates beside them
#
# On the one tree a leaf buffer can drive clock gates and free flops together. The leaf
# rounds below delay a clock cell only as far as the earliest of its leaves allows, and
# the gated branches behind such a buffer come about 100 ps after its free flops, so
# those flops stayed early (in the probe without this step, free flops 589.0 to 765.9 ps
# at SS, mean 725.1 ps, against gated ones at 733.2 to 769.6 ps; with it, 645.0 to 763.1
# ps, mean 745.6 ps, against 730.1 to 765.3 ps). Each such net's flops get a buffer of the
# leaf's own cell at their centre, which the rounds can delay on its own.
proc separate_free_flops {} {
  global block floorplan
  set count 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set registers {}
    set cells 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master] || $master eq $floorplan(slice_master)} {
        incr cells
      } else {
        lappend registers $iterm
      }
    }
    if {$cells == 0 || [llength $registers] == 0} continue
    set xs {}
    set ys {}
    foreach iterm $registers {
      lassign [pin_centre $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set name clkbuf_free_$count
    set new [odb::dbInst_create $block [$inst getMaster] $name]
    $new setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
      [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    $new setPlacementStatus PLACED
    [$new findITerm A] connect $net
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$new findITerm Y] connect $output
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $output
    }
    incr count
  }
  puts "cts: $count leaf nets with clock gates give their free flops a buffer"
}
separate_free_flops

set cts(leaf_span) 40
split_long_leaves

# Repeaters from the clock port to the mux
#
# The builder starts at the mux, which it moves from the clk pin at the southwest corner
# to the middle of the strip, about 300 um away; it also clones the mux for some of its
# loads. That wire, left to the port's driver, cost about 400 ps of insertion at SS.
# The builder also buffers the clk net to the mux and its clone: 19 buffers, the first
# 90 um north of the mux, which the port's repeaters then ran to and back. Those come
# out, and the repeaters run straight to the mux, with a branch of their own to a
# clone that stands further off than half the repeater distance.
proc bypass_port_buffers {port} {
  global block
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      # A buffer's loads move to the port's net; a dummy load of the builder's, with
      # none, just goes
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        foreach load [$out getITerms] {
          if {[$load getInst] ne $inst} {
            $load disconnect
            $load connect $net
          }
        }
      }
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
      set changed 1
      break
    }
  }
  puts "cts: $removed builder buffers taken off the $port port's net"
}
bypass_port_buffers $pins(clock_port)

set clock_net [[$block findBTerm $pins(clock_port)] getNet]
set mux_input {}
set port_loads {}
foreach iterm [$clock_net getITerms] {
  lappend port_loads $iterm
  if {[[$iterm getInst] getName] eq $cts(root_cell)} {
    lappend mux_input $iterm
  }
}
if {[llength $mux_input] != 1} {
  error "cts: the clock port drives [llength $mux_input] pins of the mux, expected one"
}
set port_box [[lindex [[$block findBTerm $pins(clock_port)] getBPins] 0] getBBox]
lassign [pin_centre [lindex $mux_input 0]] mux_x mux_y
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMax] + round(2 * $dbu)}]
set length [expr {abs($mux_x - $port_x) + abs($mux_y - $port_y)}]
set count [expr {int(ceil(double($length) / ($cts(repeater_distance) * $dbu)))}]
set driven $clock_net
foreach iterm $port_loads {
  $iterm disconnect
}
for {set index 1} {$index <= $count} {incr index} {
  set fraction [expr {double($index) / ($count + 1)}]
  set driven [trunk_buffer clkbuf_port_$index [expr {$port_x + $fraction * ($mux_x - $port_x)}] \
    [expr {$port_y + $fraction * ($mux_y - $port_y)}] $driven]
}
# The builder clones the mux for some of its loads; each clone takes the same net
set clone 0
foreach iterm $port_loads {
  lassign [pin_centre $iterm] x y
  set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
  puts [format "cts: clock port load %s at %.1f um from the mux" [[$iterm getInst] getName] \
    [expr {double($distance) / $dbu}]]
  if {$distance > $cts(repeater_distance) * $dbu / 2} {
    $iterm connect [trunk_path clkbuf_port_clone_$clone $mux_x $mux_y $x $y $driven]
    incr clone
  } else {
    $iterm connect $driven
  }
}
puts "cts: $count repeaters over [expr {$length / $dbu}] um from the clock port to the mux"

# Slice trunk
#
# From a root buffer in the strip below the middle channel, one branch runs along
# the strip under the south row's clock pins and one up the middle channel and
# along the channel between the rows, under the north row's pins. Each branch ends
# in a buffer between two columns that drives those two slices' pins.
set south {}
set north {}
foreach iterm $slice_clocks {
  set box [[$iterm getInst] getBBox]
  if {[$box yMin] < [[$block getDieArea] dy] / 3} {
    lappend south [list {*}[pin_centre $iterm] $iterm $box]
  } else {
    lappend north [list {*}[pin_centre $iterm] $iterm $box]
  }
}
set south [lsort -integer -index 0 $south]
set north [lsort -integer -index 0 $north]
set south_top [[lindex $south 0 3] yMax]
set north_bottom [[lindex $north 0 3] yMin]
set middle_x [expr {([[lindex $south 1 3] xMax] + [[lindex $south 2 3] xMin]) / 2}]
set strip_y [expr {[[lindex $south 0 3] yMin] - round($cts(trunk_strip_offset) * $dbu)}]
set channel_y [expr {($south_top + $north_bottom) / 2}]

set root_x $middle_x
set root_y [expr {$strip_y - round(4 * $dbu)}]
set trunk_root [trunk_buffer clkbuf_trunk_root $root_x $root_y $root_net]
set south_net [trunk_path clkbuf_trunk_south $root_x $root_y $middle_x $strip_y $trunk_root]
set north_net [trunk_path clkbuf_trunk_north $root_x $root_y $middle_x $channel_y $trunk_root]

# Each slice's pin has a buffer of its own beside it, since one buffer for a pair of
# slices drove 150 um of M4 and gave 94 ps of slew at the pins at global route.
set leaves {}
set pair 0
foreach {row net y} [list $south $south_net $strip_y $north $north_net $channel_y] {
  foreach {first second} $row {
    set x [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
    set pair_net [trunk_path clkbuf_trunk_$pair $middle_x $y $x $y $net]
    incr pair
    foreach slice [list $first $second] {
      lassign $slice pin_x pin_y iterm box
      set leaf clkbuf_slice_[[$iterm getInst] getName]
      $iterm connect [trunk_path $leaf $x $y $pin_x [expr {[$box yMin] - round(2 * $dbu)}] $pair_net]
      lappend leaves $leaf
    }
  }
}
puts "cts: slice trunk with [llength $leaves] leaf buffers, one a slice"
detailed_placement -max_displacement $place(max_displacement)

# Balance the trunk's leaves, then the slices' flops against the top's
#
# A slice's flops are clocked its Liberty insertion delay after its clock pin. A delay
# buffer goes in front of an early leaf, or in front of whichever side is early at the
# root, until they lie within half a buffer's delay.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/sgm_top.sdc
unset_clock_latency [get_pins u_slice_*/$pins(clock_port)]

# The flow's mode leaves test_mode free, and its data arrival through the clock mux
# would stand in for the clock's at every register, so it is held at 0 meanwhile
set_case_analysis 0 [get_ports test_mode]

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# A delay buffer beside a cell's input, which takes over that input's net
set delay_count 0
proc delay_input {iterm} {
  global block db cts delay_count
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block [$db findMaster $cts(delay_buffer)] clkbuf_delay_$delay_count]
  $inst setLocation {*}[[$iterm getInst] getLocation]
  $inst setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block clkbuf_delay_${delay_count}_clk]
  $delayed setSigType CLOCK
  incr delay_count
  $iterm disconnect
  $iterm connect $delayed
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $delayed
  return [$inst findITerm A]
}

# A delay buffer beside a net's driver, which takes over every load of the net but one
proc delay_loads {net kept} {
  global block db cts delay_count
  set inst [odb::dbInst_create $block [$db findMaster $cts(delay_buffer)] clkbuf_delay_$delay_count]
  $inst setLocation {*}[[$kept getInst] getLocation]
  $inst setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block clkbuf_delay_${delay_count}_clk]
  $delayed setSigType CLOCK
  incr delay_count
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $kept} {
      $iterm disconnect
      $iterm connect $delayed
    }
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $delayed
}

for {set round 0} {$round < $cts(balance_rounds)} {incr round} {
  estimate_parasitics -placement
  set arrivals {}
  foreach leaf $leaves {
    dict set arrivals $leaf [mean_arrival [get_pins -of_objects [get_nets ${leaf}_clk] -filter "direction == input"]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set changed 0
  dict for {leaf arrival} $arrivals {
    if {$latest - $arrival > $cts(balance_step) / 2} {
      delay_input [[$block findInst $leaf] findITerm A]
      incr changed
    }
  }
  puts [format "cts: leaf round %d, leaves from %.1f to %.1f ps, %d delayed" $round \
    [tcl::mathfunc::min {*}[dict values $arrivals]] $latest $changed]
  if {$changed == 0} break
}

# Leaves of the top's register tree
#
# The builder balances gated branches against free ones coarsely: its tree spread the
# top's flops over 150 ps, and sign-off wants the port registers near the mean arrival.
# Each clock cell whose registers all come early by more than the leaf step against a
# high percentile of the leaves gets a delay buffer ahead of it, as high in the tree as
# that holds, so that a clock gate moves with its registers and its enable keeps its
# time. The target is taken once, since one taken afresh each round crept up with the
# leaves that a buffer took past it.
proc clock_cell_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [$inst findITerm A]
  }
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return ""
}

set leaf_pins {}
set node_input {}
set node_parent {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] getName] eq $floorplan(slice_master)} continue
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || [clock_cell_input [$driver getInst]] eq ""} {
    error "cts: [get_full_name $pin] is clocked by no buffer or clock gate"
  }
  set leaf [[$driver getInst] getName]
  dict lappend leaf_pins $leaf $pin
  set node [$driver getInst]
  while {![dict exists $node_input [$node getName]]} {
    set input [clock_cell_input $node]
    dict set node_input [$node getName] $input
    set net [$input getNet]
    set upper [$net getFirstOutput]
    if {$net eq $root_net || $upper eq "NULL" || [clock_cell_input [$upper getInst]] eq ""} break
    dict set node_parent [$node getName] [[$upper getInst] getName]
    set node [$upper getInst]
  }
}
puts "cts: [dict size $leaf_pins] register leaves under [dict size $node_input] clock cells"

for {set round 0} {$round < $cts(leaf_rounds)} {incr round} {
  estimate_parasitics -placement
  set gaps {}
  dict for {leaf sinks} $leaf_pins {
    dict set gaps $leaf [mean_arrival $sinks]
  }
  set sorted [lsort -real [dict values $gaps]]
  if {$round == 0} {
    set target [lindex $sorted [expr {int($cts(leaf_percentile) * ([llength $sorted] - 1))}]]
  }

  # Least gap below each clock cell
  set least {}
  dict for {leaf mean} $gaps {
    set gap [expr {$target - $mean}]
    set node $leaf
    while {1} {
      if {![dict exists $least $node] || [dict get $least $node] > $gap} {
        dict set least $node $gap
      }
      if {![dict exists $node_parent $node]} break
      set node [dict get $node_parent $node]
    }
  }
  set changed 0
  dict for {node gap} $least {
    if {$gap <= $cts(leaf_step)} continue
    if {[dict exists $node_parent $node] && [dict get $least [dict get $node_parent $node]] > $cts(leaf_step)} continue
    delay_input [dict get $node_input $node]
    incr changed
  }
  puts [format "cts: register leaf round %d, leaves from %.1f to %.1f ps, target %.1f ps, %d delayed" \
    $round [lindex $sorted 0] [lindex $sorted end] $target $changed]
  if {$changed == 0} break
}

set internal $::slice_clock_tree_path
set register_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == CLK"]
set slice_pins [get_pins -hierarchical u_slice_*/$pins(clock_port)]
set trunk_head [[$block findInst clkbuf_trunk_root] findITerm A]
set last_sign 0
for {set round 0} {$round < $cts(balance_rounds)} {incr round} {
  estimate_parasitics -placement
  set root [get_property [get_pins $cts(root_cell)/Y] arrival_max_rise]
  set top_mean [expr {[mean_arrival $register_pins] - $root}]
  set slice_mean [expr {[mean_arrival $slice_pins] + $internal - $root}]
  set offset [expr {$slice_mean - $top_mean}]
  puts [format "cts: root round %d, top flops %.1f ps, slice flops %.1f ps after the root" $round $top_mean $slice_mean]
  set sign [expr {$offset > 0 ? 1 : -1}]
  if {abs($offset) < $cts(balance_step) / 2 || $sign == -$last_sign} break
  set last_sign $sign
  if {$offset > 0} {
    delay_loads $root_net $trunk_head
  } else {
    set trunk_head [delay_input $trunk_head]
  }
}
unset_case_analysis [get_ports test_mode]

# Scan links within clock leaves
source scripts/top_scan_reorder.tcl
reorder_top_scan $build/scan_chains.txt
detailed_placement -max_displacement $place(max_displacement)

# Slew and capacitance on the new scan links, some of which now cross a leaf's span
estimate_parasitics -placement
repair_design -max_wire_length $place(max_wire_length)
detailed_placement -max_displacement $place(max_displacement)
estimate_parasitics -placement
report_stage "cts, before repair"
if {[info exists ::env(CTS_PROBE)]} {
  write_db $build/5_cts_probe.odb
  exit
}

# Setup, then hold with a margin for flat timing across the slices
repair_timing -setup -setup_margin $cts(setup_margin) -repair_tns 100

source flow/top/hold.tcl

# Hold, with the kit's delay cells
#
# An input's hold miss comes from the derate on some 500 ps of unshared clock path
# between the port's reference register and its loads. Repair buffers an input at the
# port, which also delays its setup-critical loads (the clock gates' enables), so it
# either stopped there (388 pins left) or strung small buffers (12,862 in one run).
# The registers behind the inputs get delay cells of their own first. Every scan link
# is a flop-to-flop path with no logic, and the default cap of a fifth of the design
# stopped repair at 13,500 on an earlier tree.
unset_dont_use [get_lib_cells $cts(hold_cells)]
set pin_delays 0
delay_hold_pins 1
repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
delay_hold_pins 0

# Legal placement; new buffers get their supplies
detailed_placement -max_displacement $place(max_displacement)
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
