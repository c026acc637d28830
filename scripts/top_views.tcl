# Top hand-off views: the LEF, or the Liberty view of one corner (TOP_VIEW)
#
# Each Liberty view is written in a session with its corner alone, because with several
# corners loaded every view gets the slow corner's clock-to-output.
set view $::env(TOP_VIEW)
if {$view ne "lef"} {
  set flow_corners [list $view]
}
source flow/top/load.tcl
read_db $build/6_final.odb
set design [[ord::get_db_block] getName]

# Physical view
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
  puts "views: $build/$design.lef"
  exit
}

# Constraints of the functional mode, without a driving cell on the clock port
#
# write_timing_model counts the clock port's driving cell into every arc, so
# set_driving_cell leaves that port out while the SDC is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ne $::pins(clock_port)} {
      lappend ports $port
    }
  }
  if {[llength $ports] > 0} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc constraints/sgm_top.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# Extracted parasitics
#
# extract_parasitics leaves its result in the database, not in the timer: until it is
# written out and read back as SPEF, every arc is timed with pin loads alone, as the views
# of both levels up to commit 675c4aa were (runs, "Slice views without wires").
set_flow_settings
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/${design}_$view.spef
read_spef $build/${design}_$view.spef
file delete $build/${design}_$view.spef

write_timing_model -library_name ${design}_$view -cell_name $design $build/${design}_$view.lib
puts "views: $build/${design}_$view.lib"
