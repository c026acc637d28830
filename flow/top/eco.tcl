# Top ECO on the routed database: threshold-voltage swaps, with no cell moved and no wire cut
#
# Every cell of the kit has the same outline and the same pin shapes in its three flavours
# (LVT, RVT and SLVT); their LEFs differ only in the implant layers. A cell swapped for its
# own other flavour therefore keeps every routed wire and every placed neighbour, and the
# extracted parasitics stay those of the routes. An ECO that inserts cells cannot do that
# here: the detailed router takes every net of the top up again in a new session (runs,
# "Hold ECO in a new session on the fifth pass (probe)"), which is a whole detailed route.
#
# Three phases, each in rounds, on the routed wires' extraction read into every corner:
#   setup: cells on the paths that miss setup go one flavour faster (RVT to LVT, LVT to
#          SLVT) where every path through them keeps a hold reserve;
#   slew:  the drivers of pins over the slew limit go one flavour faster, on the same terms;
#   hold:  cells on the paths that miss hold go one flavour slower (SLVT to LVT, LVT to
#          RVT) where every path through them keeps a setup reserve.
# A swap that leaves its cell's pins short of the reserve after the round's timing is taken
# back, and that cell is not tried again in the phase. Clock gates, latches, the clock tree,
# tie cells and the slices are never swapped; flip-flops are swapped in the hold phase alone,
# one flavour slower, which delays their clock-to-output on the paths that they launch. The
# SLVT share of the top's cells stays under the specification's 35%.
#
# ECO_PARASITICS=placement times on the placement's estimate in place of extraction, for a
# probe of the stage on a database without detailed routes; such a run writes nothing to
# the build folder's stage outputs.
set flow_corners {slow typical fast}
source flow/top/load.tcl
source flow/slice/stage_report.tcl
set eco_source $build/5_2_route.odb
if {[info exists ::env(ECO_INPUT)]} {
  set eco_source $::env(ECO_INPUT)
}
read_db $eco_source
set ::clock_tree_built 1
read_sdc constraints/sgm_top.sdc
set_flow_settings
set_wire_rc -clock -layer $cts(wire_layer)
set eco_out $build
if {[info exists ::env(ECO_OUT)]} {
  set eco_out $::env(ECO_OUT)
}
file mkdir $eco_out/reports
set block [ord::get_db_block]

# Targets (ps). Each phase works to its margin above zero; a swap must leave the other
# check's reserve at every pin of its cell.
set eco(setup_margin) 5
set eco(hold_margin) 3
set eco(slew_margin) 5
set eco(setup_reserve) 15
set eco(hold_reserve) 10
set eco(rounds) 10
set eco(slvt_limit_pct) 35.0

if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $eco_out/reports/5_3_eco.spef
  foreach corner $flow_corners {
    read_spef -corner $corner $eco_out/reports/5_3_eco.spef
  }
  file delete $eco_out/reports/5_3_eco.spef
}
report_stage "routed, before ECO"

# Flavours
set eco(faster) {R L L SL SL SL}
set eco(slower) {SL L L R R R}
set eco(fixed) {DFF* SDF* DHL* DLL* ICG* TAPCELL* FILLER* DECAP* TIEHI* TIELO*}
# Flip-flops that the hold phase may make slower (not latches, clock gates or anything else)
set eco(hold_flops) {^(DFFH|SDFH)}
proc flavour_of {master_name} {
  if {[regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $master_name -> base vt]} {
    return [list $base $vt]
  }
  return {}
}

# The outline and pin shapes of two masters, which must be equal for a swap
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set pin [list [$mterm getName]]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes $pin
  }
  return $shapes
}
proc same_footprint {a b} {
  set db [ord::get_db]
  set master_a [$db findMaster $a]
  set master_b [$db findMaster $b]
  if {$master_a eq "NULL" || $master_b eq "NULL"} {
    error "eco: master $a or $b is not in the libraries"
  }
  return [expr {[master_shapes $master_a] eq [master_shapes $master_b]}]
}

# The cell of another flavour for an instance (an STA instance), or "" where it has none or
# may not change. The clock network is left alone, by the nets' signal type and by the
# timer's clock network, since the trunk's own buffers are placed by the clock tree stage
# and not by the builder.
proc swap_target {sta_inst direction} {
  global eco
  set inst [sta::sta_to_db_inst $sta_inst]
  if {$inst eq "NULL" || $inst eq ""} {
    return ""
  }
  set master [[$inst getMaster] getName]
  set parts [flavour_of $master]
  if {![llength $parts]} {
    return ""
  }
  lassign $parts base vt
  # A launching flip-flop may go one flavour slower for hold: its clock pin is on the clock
  # network, and the flavours' clock pin capacitances differ by a few per cent.
  set flop [expr {$direction eq "slower" && [regexp $eco(hold_flops) $base]}]
  foreach pin [get_pins -quiet -of_objects $sta_inst] {
    if {[sta::is_clock $pin] && !($flop && [string match */CLK [get_full_name $pin]])} {
      return ""
    }
  }
  if {!$flop} {
    foreach pattern $eco(fixed) {
      if {[string match $pattern $base]} {
        return ""
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && !($flop && [[$iterm getMTerm] getName] eq "CLK")} {
      return ""
    }
  }
  set to [dict get $eco($direction) $vt]
  if {$to eq $vt} {
    return ""
  }
  return ${base}_ASAP7_75t_$to
}

# SLVT share of the top's own cells (the slices and macros are not cells here)
proc slvt_count {} {
  global block
  set slvt 0
  set cells 0
  foreach inst [$block getInsts] {
    set parts [flavour_of [[$inst getMaster] getName]]
    if {![llength $parts]} continue
    lassign $parts base vt
    if {[string match TAPCELL* $base] || [string match FILLER* $base] || [string match DECAP* $base]} continue
    incr cells
    if {$vt eq "SL"} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}
lassign [slvt_count] eco(slvt) eco(cells)
puts [format "eco: SLVT %d of %d top cells (%.1f%%)" $eco(slvt) $eco(cells) [expr {100.0 * $eco(slvt) / $eco(cells)}]]

# Worst slack over every pin of an instance (an STA instance), late or early
proc inst_slack {inst min_max} {
  set worst 1e30
  set property [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]
  foreach pin [get_pins -quiet -of_objects $inst] {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set eco(log) [open $eco_out/reports/5_3_eco_swaps.txt w]
puts $eco(log) "# Threshold-voltage swaps of the top ECO stage (flow/top/eco.tcl), generated: phase round instance from to"
set eco(count) 0
# Instances whose swap went back are not tried again in the phase
set eco(refused) {}

# Swap instances (a dictionary of STA instance to cell); returns those swapped, each with
# the cell it had
proc swap_cells {targets} {
  global eco
  set done {}
  dict for {inst to} $targets {
    set from [[[sta::sta_to_db_inst $inst] getMaster] getName]
    if {![same_footprint $from $to]} {
      error "eco: $from and $to differ in outline or pins"
    }
    if {[lindex [flavour_of $to] 1] eq "SL"} {
      if {100.0 * ($eco(slvt) + 1) / $eco(cells) >= $eco(slvt_limit_pct)} continue
      incr eco(slvt)
    }
    if {[lindex [flavour_of $from] 1] eq "SL"} {
      incr eco(slvt) -1
    }
    if {![replace_cell $inst $to]} {
      error "eco: replace_cell [get_full_name $inst] $to refused"
    }
    dict set done $inst $from
  }
  return $done
}
proc unswap_cells {done} {
  global eco
  dict for {inst from} $done {
    set to [[[sta::sta_to_db_inst $inst] getMaster] getName]
    if {[lindex [flavour_of $to] 1] eq "SL"} {
      incr eco(slvt) -1
    }
    if {[lindex [flavour_of $from] 1] eq "SL"} {
      incr eco(slvt)
    }
    if {![replace_cell $inst $from]} {
      error "eco: replace_cell [get_full_name $inst] $from refused"
    }
  }
}
# Swaps that leave the other check short of its reserve at some pin of their cell go back;
# returns those that stay
# A swapped flip-flop also goes back where its own worst slack on the phase's check (own)
# is below what it was (before), as at its data input, whose hold time differs by flavour.
proc keep_swaps {phase round done other reserve {own ""} {before {}}} {
  global eco
  set back {}
  dict for {inst from} $done {
    if {[inst_slack $inst $other] < $reserve} {
      dict set back $inst $from
    } elseif {[dict exists $before $inst] && [inst_slack $inst $own] < [dict get $before $inst]} {
      dict set back $inst $from
    }
  }
  unswap_cells $back
  foreach inst [dict keys $back] {
    dict unset done $inst
    dict set eco(refused) $inst 1
  }
  return [list $done $back]
}
proc log_swaps {phase round done} {
  global eco
  dict for {inst from} $done {
    set to [[[sta::sta_to_db_inst $inst] getMaster] getName]
    puts $eco(log) "$phase $round [get_full_name $inst] $from $to"
    incr eco(count)
  }
}

# Worst slack over the scenes (ps)
proc worst_over_scenes {min_max} {
  set worst 1e30
  foreach scene [sta::scenes] {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Paths that miss a check by the margin: for each endpoint its worst path over the scenes,
# with the instances along it and each one's delay on the path. Instances are kept as
# objects, which stay valid, while a path's own objects last only until the next search.
proc missing_paths {min_max margin} {
  set endpoints {}
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {[dict exists $endpoints $name] && [lindex [dict get $endpoints $name] 0] <= $slack} {
        continue
      }
      set cells {}
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
          lappend cells [list [$pin instance] [expr {$arrival - $previous}]]
        }
        set previous $arrival
      }
      dict set endpoints $name [list $slack $cells]
    }
  }
  return $endpoints
}

# One phase: in each round every missing path gets up to per_path swaps of its cells with
# the most delay on it, among those that keep the reserve on the other check
proc eco_phase {phase min_max margin direction other reserve per_path} {
  global eco
  set eco(refused) {}
  for {set round 0} {$round < $eco(rounds)} {incr round} {
    set endpoints [missing_paths $min_max $margin]
    set targets {}
    dict for {name entry} $endpoints {
      lassign $entry slack cells
      set taken 0
      foreach cell [lsort -real -decreasing -index 1 $cells] {
        if {$taken >= $per_path} break
        set inst [lindex $cell 0]
        if {[dict exists $targets $inst]} {
          incr taken
          continue
        }
        if {[dict exists $eco(refused) $inst]} continue
        set to [swap_target $inst $direction]
        if {$to eq ""} continue
        if {[inst_slack $inst $other] < $reserve} continue
        dict set targets $inst $to
        incr taken
      }
    }
    set before {}
    dict for {inst to} $targets {
      if {[regexp $eco(hold_flops) [lindex [flavour_of $to] 0]]} {
        dict set before $inst [inst_slack $inst $min_max]
      }
    }
    set worst_before [worst_over_scenes $min_max]
    lassign [keep_swaps $phase $round [swap_cells $targets] $other $reserve $min_max $before] done back
    puts "eco: $phase round $round, [dict size $endpoints] endpoints within $margin ps, [dict size $targets] swaps tried, [dict size $back] taken back"
    # A round that leaves the phase's own worst slack below where it began goes back whole,
    # and the phase ends
    set worst_after [worst_over_scenes $min_max]
    if {$worst_after < $worst_before - 0.05} {
      unswap_cells $done
      puts [format "eco: %s round %d taken back whole: worst slack %.1f ps after it, %.1f ps before; now %.1f ps" \
        $phase $round $worst_after $worst_before [worst_over_scenes $min_max]]
      break
    }
    log_swaps $phase $round $done
    if {![dict size $done]} break
  }
}

# Pins over the slew limit, from the violators' report
proc slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      dict set pins $pin $slack
    }
  }
  return $pins
}
proc eco_slew {} {
  global eco
  set eco(refused) {}
  for {set round 0} {$round < $eco(rounds)} {incr round} {
    set pins [slew_pins]
    set targets {}
    dict for {name slack} $pins {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [$driver instance]
        if {[dict exists $eco(refused) $inst]} continue
        set to [swap_target $inst faster]
        if {$to eq ""} continue
        if {[inst_slack $inst min] < $eco(hold_reserve)} continue
        dict set targets $inst $to
      }
    }
    lassign [keep_swaps slew $round [swap_cells $targets] min $eco(hold_reserve)] done back
    log_swaps slew $round $done
    puts "eco: slew round $round, [dict size $pins] pins over the limit, [dict size $targets] swaps tried, [dict size $back] taken back"
    if {![dict size $done]} break
  }
}

eco_phase setup max $eco(setup_margin) faster min $eco(hold_reserve) 3
report_stage "ECO, after setup swaps"
eco_slew
report_stage "ECO, after slew swaps"
eco_phase hold min $eco(hold_margin) slower max $eco(setup_reserve) 1
report_stage "ECO, after hold swaps"
close $eco(log)
puts [format "eco: %d swaps; SLVT %d of %d top cells (%.1f%%)" $eco(count) $eco(slvt) $eco(cells) \
  [expr {100.0 * $eco(slvt) / $eco(cells)}]]

report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
# The database is written by a session of its own from the routed database and the swap
# list (flow/top/eco_apply.tcl), since this session's extraction dropped the router's patches.
if {![info exists ::env(ECO_PARASITICS)]} {
  exec env ECO_SOURCE=$eco_source ECO_SWAPS=$eco_out/reports/5_3_eco_swaps.txt \
    ECO_DB=$eco_out/5_3_eco.odb openroad -no_init -no_splash -exit -threads 1 \
    flow/top/eco_apply.tcl >@ stdout 2>@ stderr
}
