# Top clock tree, then setup and hold repair at SS and FF against it
set flow_corners {slow fast}
source flow/top/load.tcl
source flow/slice/stage_report.tcl
read_db $build/4_place.odb
read_sdc constraints/sgm_top.sdc
set_flow_settings
set_routing_layers -signal $routing(signal) -clock $routing(clock)

# The platform's clock wire RC (51 ohm/um) is several times that of the tree's layer
set_wire_rc -clock -layer $cts(wire_layer)

# One tree from the clock mux to the registers, clock gates and slices. The builder
# balances the slices' clock pins with the insertion delay that their Liberty view
# gives, so that the flops inside a slice are clocked with the top's own.
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) -sink_clustering_enable
detailed_placement -max_displacement $place(max_displacement)

# Constraints again, against the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/sgm_top.sdc
estimate_parasitics -placement
report_stage "cts, before repair"

# Setup, then hold with a margin for flat timing across the slices
repair_timing -setup -setup_margin $cts(setup_margin) -repair_tns 100
repair_timing -hold -hold_margin $cts(hold_margin)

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
