# Top finish: fill, final database, netlist and GDS with the slice layout, then timing on extracted parasitics
set flow_corners {slow fast}
source flow/top/load.tcl
source flow/slice/stage_report.tcl
read_db $build/5_3_eco.odb

# Fill every row gap
#
# The placer fills a gap only with cells of its neighbours' flavour, so every filler is
# offered in all three.
set fillers {}
foreach vt {L R SL} {
  foreach filler $finish(fillers) {
    lappend fillers [regsub {_L$} $filler _$vt]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# Database and netlist, before extraction drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# GDS
#
# KLayout reads the LEFs named in the technology file relative to the DEF's folder, so the
# file is written there. The slices' layout comes from the slice's own GDS, whose macros
# have no layout and stay empty cells.
set lefs [list $kit/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $build/slice/$floorplan(slice_master).lef
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $kit/KLayout/asap7.lyt \
  --output $build/klayout.lyt --lef-files {*}$lefs --reference-dir $build
set gds_files [lmap vt {L R SL} {file normalize $kit/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
lappend gds_files [file normalize $::env(TOP_SLICE_GDS)]
set ::env(GDS_ALLOW_EMPTY) "fakeram_256x64|fakeregfile_64x64"
exec klayout -zz -rd design_name=[[ord::get_db_block] getName] -rd in_def=$build/6_final.def \
  -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=$build/6_final.gds \
  -rd tech_file=$build/klayout.lyt -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py \
  >@ stdout 2>@ stderr

# Timing on extracted parasitics, read into each corner
set ::clock_tree_built 1
read_sdc constraints/sgm_top.sdc
set_flow_settings
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build/6_final.spef
}
report_stage final
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
