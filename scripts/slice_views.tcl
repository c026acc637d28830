# Slice abstract for the top: the LEF, or the Liberty view of one corner (SLICE_VIEW)
#
# Each Liberty view is written in a session with its corner alone, because with several
# corners loaded every view gets the slow corner's clock-to-output.
set view $::env(SLICE_VIEW)
if {$view ne "lef"} {
  set flow_corners [list $view]
}
source flow/slice/load.tcl
read_db $build/6_final.odb
set design [[ord::get_db_block] getName]

# Physical view
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
  puts "views: $build/$design.lef"
  exit
}

# Constraints, without a driving cell on the clock port
#
# write_timing_model counts the clock port's driving cell into every arc (about 25 ps),
# so set_driving_cell leaves that port out while the SDC is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ne $::floorplan(clock_port)} {
      lappend ports $port
    }
  }
  if {[llength $ports] > 0} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
set ::clock_tree_built 1
read_sdc constraints/sgm_slice.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# Extracted parasitics
#
# extract_parasitics leaves its result in the database, not in the timer: until it is
# written out and read back as SPEF, every arc is timed with pin loads alone. The views
# up to commit 675c4aa were written so: at SS the latest arrival at the scan outputs was
# 310.5 ps after the clock pin, against 439.2 ps with the wires read back, and the clock
# buffer after the pin drove 4.5 fF against 7.9 fF; the top's flat timing showed it as a
# gap of 115 ps at scan_out[6] (runs, "Slice views without wires").
source $kit/setRC.tcl
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/${design}_$view.spef
read_spef $build/${design}_$view.spef
file delete $build/${design}_$view.spef

write_timing_model -library_name ${design}_$view -cell_name $design $build/${design}_$view.lib
puts "views: $build/${design}_$view.lib"
