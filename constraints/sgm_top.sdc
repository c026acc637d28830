# sgm_top constraints: the flow's mode, and the sign-off modes func and shift
set_units -time ps -capacitance fF

# The flow leaves test_mode and scan_en free, so that repair sees shift paths as well
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

# Clocks
#
# clk and scan_clk are asynchronous and meet only at the clock mux, which passes one of
# them to the whole engine. Each mode therefore defines only the clock that it selects.
if {$mode eq "shift"} {
  set clock scan_clk
  set period 10000
} else {
  set clock clk
  set period 1111
}
create_clock -name $clock -period $period [get_ports $clock]
set_clock_uncertainty -setup 30 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

# Mode
if {$mode eq "func"} {
  # Functional mode selects clk and the reset synchronizer
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode holds every scan multiplexer and clock-gate test input off
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode selects scan_clk and bypasses the reset synchronizer
  set_case_analysis 1 [get_ports test_mode]
  # Shift mode holds every scan multiplexer on the chain and every clock gate open
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets, from the specification's input and output delays
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

proc port_budget {delay inputs outputs} {
  upvar outside outside
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

if {$mode eq "shift"} {
  # Shift: every port against scan_clk
  port_budget 2500 [all_inputs -no_clocks] [all_outputs]
} else {
  # Ingress
  port_budget 500 [get_ports {ing_valid ing_data*}] [get_ports ing_credit]

  # Egress
  port_budget 445 [get_ports egr_credit] [get_ports {egr_valid egr_data*}]

  # Spill
  port_budget 500 [get_ports spl_ready] [get_ports {spl_valid spl_data*}]

  # AHB-Lite
  port_budget 610 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* \
    ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready}] [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

  # Reset and test
  port_budget 445 [get_ports {rst_n test_mode scan_en scan_in*}] [get_ports scan_out*]
}

# Reset
#
# rst_n's input delay counts, like every port budget, from the mean clock arrival at the
# registers, which -ignore_clock_latency leaves in the path. Its bound is therefore one
# period after that arrival: the largest mean over the loaded corners, zero before the tree.
proc mean_lead {clock} {
  set lead 0.0
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {corner time} $means {
    set lead [expr {max($lead, [sta::time_sta_ui $time])}]
  }
  return $lead
}
set reset_bound [expr {[mean_lead $clock] + $period}]
if {$mode ne "shift"} {
  # rst_n is asynchronous to clk and only reaches the reset synchronizer, which takes its
  # release, so its paths get a bound of one period and no removal check
  set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
  # No removal check on the synchronizer's asynchronous reset, for the same reason
  set_false_path -hold -from [get_ports rst_n]
} else {
  # In shift mode test_mode passes rst_n around the synchronizer, whose two flops still
  # take it on their asynchronous reset and set pins, asynchronous to scan_clk as in
  # func mode: those pins get the same bound and no removal check. rst_n's paths through
  # the bypass to the registers keep their setup and hold on scan_clk.
  set sync_async [get_pins {u_reset_sync/u_stage1/RESETN u_reset_sync/u_stage2/SETN}]
  set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n] -to $sync_async
  # No removal check on those two pins, for the same reason
  set_false_path -hold -from [get_ports rst_n] -to $sync_async
}

# Test inputs in the flow's mode
if {$mode eq "flow"} {
  # scan_en and test_mode change only around shift, which runs on the 10 ns scan_clk, and
  # test_mode is static within a test. The flow's single mode times them on clk, so their
  # paths get the nine clk periods that fit in one shift cycle. Sign-off holds both by
  # case analysis in func mode and times them on scan_clk in shift mode.
  set_multicycle_path -setup 9 -from [get_ports {scan_en test_mode}]
  # Hold of the multicycle above stays at the launch edge
  set_multicycle_path -hold 8 -from [get_ports {scan_en test_mode}]
  # With test_mode free, rst_n also reaches the registers' data pins through the reset
  # synchronizer's test bypass. Func mode holds the bypass off and shift mode times it
  # on scan_clk, so the flow takes setup on those paths out.
  set_false_path -setup -from [get_ports rst_n] -to [all_registers -data_pins]
}

# Slices' clock before the tree is built
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
  # A slice's flops are clocked its own clock tree's delay after its clock pin, and the
  # top's tree delivers each slice's clock pin that much before the top's registers. The
  # clock tree stage balances the slice trunk with the max_clock_tree_path of the slice's
  # SS view, which the flow reads into ::slice_clock_tree_path. With an ideal clock the
  # pins get that lead as a latency, so that placement sees the slice's paths as the
  # built tree will time them.
  if {![info exists ::slice_clock_tree_path]} {
    error "sgm_top.sdc: ::slice_clock_tree_path (the slice view's max_clock_tree_path) is not set"
  }
  set_clock_latency -$::slice_clock_tree_path [get_pins u_slice_*/clk]
}
