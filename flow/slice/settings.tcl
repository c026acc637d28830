# Slice implementation settings by stage, read by flow/slice/*.tcl and scripts/check_floorplan.tcl

# Floorplan
set floorplan(utilization) 0.52
set floorplan(core_margin) 2.16
set floorplan(bank_master) fakeram_256x64
set floorplan(bitmap_master) fakeregfile_64x64
set floorplan(pin_channel) 15.0
set floorplan(halo_x) 0.4
set floorplan(halo_y) 2.0
set floorplan(min_row_length) 14.0
set floorplan(west_orientation) MY
set floorplan(east_orientation) R0
set floorplan(pin_side) bottom
set floorplan(pin_layers) {M3}
set floorplan(clock_port) clk
set floorplan(clock_layer) M5
set floorplan(tap_master) TAPCELL_ASAP7_75t_L
set floorplan(tap_distance) 25

# Routing layers
set routing(signal) M2-M6
set routing(clock) M4-M6
set routing(top) M6

# Power grid
set pdn(pin_layer) M6
set pdn(bitmap_pitch) 1.08
set pdn(bitmap_offset) 0.3

# Placement
set place(density) 0.60

# Scan chains
set scan_chain(count) 2
set scan_chain(column_width) 4.32

# Clock tree
set cts(root_buffer) BUFx12f_ASAP7_75t_L
set cts(buffers) {BUFx12f_ASAP7_75t_L}
set cts(wire_layer) M5
set cts(buffer_distance) 100
set cts(gate_cluster_size) 20
set cts(gate_cluster_diameter) 60
set cts(setup_margin) 0
set cts(hold_margin) 15

# Global routing
set route(adjustment) {M2 0.45 M3 0.30 M4 0.25 M5 0.20 M6 0.20}
set route(worst_slack_to_detail) -20

# Fill
set finish(fillers) {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
