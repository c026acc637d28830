# Views of the kit and of the slice, for every top stage
set kit build/kit/asap7
set build build/sgm_top
set netlist build/sgm_top_synth/1_synth.v
source flow/top/settings.tcl
# Four threads unless the stage's command pins another count
if {[info exists ::env(TOP_THREADS)]} {
  set_thread_count $::env(TOP_THREADS)
} else {
  set_thread_count 4
}

# Liberty: three flavours at each corner that the stage names (SS alone unless it sets
# flow_corners), then the slice's own view of that corner
if {![info exists flow_corners]} {
  set flow_corners {slow}
}
set corner_process {slow SS typical TT fast FF}
source $kit/liberty_suppressions.tcl
if {[llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
}
foreach corner $flow_corners {
  set scope {}
  if {[llength $flow_corners] > 1} {
    set scope [list -corner $corner]
  }
  set process [dict get $corner_process $corner]
  foreach vt {L R SL} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty {*}$scope [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release.lib*]
    }
  }
  read_liberty {*}$scope $build/slice/$floorplan(slice_master)_$process.lib
}

# The slice's own clock tree delay, the max_clock_tree_path of its SS view: the clock
# tree stage balances the slice trunk with it, and the SDC gives the slices' clock pins
# its lead before the tree is built
proc slice_clock_tree_path {} {
  global build floorplan
  set file [open $build/slice/$floorplan(slice_master)_SS.lib]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "load: no max_clock_tree_path in the slice's SS view"
  }
  return $value
}
set ::slice_clock_tree_path [slice_clock_tree_path]

# Physical views, for a stage that starts from the netlist
proc read_physical_views {} {
  global kit build floorplan
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $build/slice/$floorplan(slice_master).lef
}

# Cells that synthesis also leaves alone, and wire models, once a design is loaded
proc set_flow_settings {} {
  global kit
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
  source $kit/setRC.tcl

  # The platform leaves M8 and M9 without resistance, which stops the drop
  # analysis (PSM-0021), so they get the extraction rules' figures.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
