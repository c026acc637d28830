# SLVT share of the cells in each netlist, against the specification's 35%
#
#   tclsh scripts/check_slvt.tcl NETLIST...
#
# Cells are counted through the hierarchy from the netlist's one top module. Fill,
# decap and tap cells are left out of the share, and so are macros and hardened blocks.
set limit_pct 35.0
set physical_only {TAPCELL_* FILLER* DECAP*}

proc parse_netlist {path} {
  set file [open $path]
  set modules {}
  set module ""
  set keywords {input output inout wire reg assign supply0 supply1 tri wand wor parameter localparam}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)} $line -> name]} {
      set module [string trimleft $name \\]
      dict set modules $module {}
      continue
    }
    if {[regexp {^\s*endmodule} $line]} {
      set module ""
      continue
    }
    if {$module eq ""} continue
    if {[regexp {^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(} $line -> type instance]} {
      if {$type in $keywords} continue
      set contents [dict get $modules $module]
      dict incr contents [string trimleft $type \\]
      dict set modules $module $contents
    }
  }
  close $file
  return $modules
}

# Leaf cells under one module, each kind with its count
proc leaf_counts {modules name multiplier counts_var} {
  upvar $counts_var counts
  dict for {type count} [dict get $modules $name] {
    if {[dict exists $modules $type]} {
      leaf_counts $modules $type [expr {$multiplier * $count}] counts
    } else {
      dict incr counts $type [expr {$multiplier * $count}]
    }
  }
}

proc check_netlist {path} {
  global limit_pct physical_only
  if {![file exists $path] || [file size $path] == 0} {
    error "missing or empty"
  }
  set modules [parse_netlist $path]
  if {![dict size $modules]} {
    error "no module, not a netlist"
  }

  # The top is the one module that no other instantiates
  set children {}
  dict for {name contents} $modules {
    dict for {type count} $contents {
      dict set children $type 1
    }
  }
  set roots {}
  foreach name [dict keys $modules] {
    if {![dict exists $children $name]} {
      lappend roots $name
    }
  }
  if {[llength $roots] != 1} {
    error "[llength $roots] top modules ($roots), expected one"
  }
  set top [lindex $roots 0]

  set counts {}
  leaf_counts $modules $top 1 counts
  set slvt 0
  set cells 0
  set physical 0
  set other {}
  dict for {type count} $counts {
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $type -> flavour]} {
      dict incr other $type $count
      continue
    }
    set is_physical 0
    foreach pattern $physical_only {
      if {[string match $pattern $type]} {
        set is_physical 1
      }
    }
    if {$is_physical} {
      incr physical $count
      continue
    }
    incr cells $count
    if {$flavour eq "SL"} {
      incr slvt $count
    }
  }
  if {$cells == 0} {
    error "top module $top holds no kit cell"
  }
  set share [expr {100.0 * $slvt / $cells}]
  set blocks [join [lmap {type count} $other {format "%d %s" $count $type}] ", "]
  set text [format "%s (%s): %.2f%% SLVT, %d of %d cells; left out %d fill, decap and tap cells%s" \
    $path $top $share $slvt $cells $physical [expr {$blocks eq "" ? "" : " and $blocks"}]]
  return [list [expr {$share <= $limit_pct}] $text]
}

if {![llength $argv]} {
  puts "check_slvt: FAIL, no netlist given"
  exit 1
}
set failed 0
foreach path $argv {
  if {[catch {check_netlist $path} outcome]} {
    puts "FAIL slvt $path: $outcome"
    set failed 1
    continue
  }
  lassign $outcome met text
  if {$met} {
    puts "PASS slvt $text, limit $limit_pct%"
  } else {
    puts "FAIL slvt $text, over the limit of $limit_pct%"
    set failed 1
  }
}
puts "check_slvt: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
