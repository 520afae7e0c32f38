# Top constraints, functional mode

# Core clock
set clk_period 1149
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file macro has a typical view only, so its delays get a 10% derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Scan enable
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Hold scan_en low at sign-off. The flow leaves it free, so that shift paths get hold repair too.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Skip setup from scan_en in the flow. It changes only in shift mode, whose constraints time it at 10 ns, and it fans out to every scan flop.
  set_false_path -setup -from [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

proc budget_ports {reference budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $budget [get_ports $inputs]
    set_input_delay {*}$reference -min 0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $budget [get_ports $outputs]
    set_output_delay {*}$reference -min 0 [get_ports $outputs]
  }
}

# Pair input
budget_ports $core_outside 445 {pair_valid pair_data*} {pair_ready}

# Descriptor requests
budget_ports $core_outside 500 {desc_req_ready} {desc_req_valid desc_req_addr*}

# Descriptor responses
budget_ports $core_outside 555 {desc_rsp_valid desc_rsp_data*} {desc_rsp_ready}

# Ray output
budget_ports $core_outside 445 {ray_out_ready} {ray_out_valid ray_out_data*}

# Results
budget_ports $core_outside 445 {result_valid result_data*} {result_ready}

# Final hits
budget_ports $core_outside 610 {hit_ready} {hit_valid hit_data*}

# Register ring
set ring_budget [expr {0.4 * $ring_period}]
budget_ports $ring_outside $ring_budget {ring_in_valid ring_in_data*} {ring_out_valid ring_out_data*}

# Ring station number
# The station number is tied off outside and never changes, so it is timed as an ordinary ring input.
budget_ports $ring_outside $ring_budget {ring_station*} {}

# Scan chains 0 to 3 on clk, chain 4 on ring_clk
# scan_en is timed against clk only. Its paths to the ring chain fall under the crossing bound below.
budget_ports $core_outside [expr {0.4 * $clk_period}] {scan_en {scan_in[0]} {scan_in[1]} {scan_in[2]} {scan_in[3]}} {{scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]}}
budget_ports $ring_outside $ring_budget {{scan_in[4]}} {{scan_out[4]}}

# Resets
# rst_n has no budget outside and no clock latency. It is asynchronous, and an external delay at the mean clock
# arrival would count that latency against the bound below: with the 90 um strip that left 175 ps for the wire to
# the synchronizer, which missed by 87.4 ps (top-cts-7).
set_input_delay 0 -clock clk [get_ports rst_n]
budget_ports $ring_outside $ring_budget {ring_rst_n} {}
# Bound the raw core reset to its synchronizer by one core period. It asserts asynchronously, and its release is retimed by the synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Skip the hold check on rst_n, which has no clock outside.
set_false_path -hold -from [get_ports rst_n]
# Bound the raw ring reset to its synchronizer by one ring period, for the same reason.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# Skip the hold check on ring_rst_n, which has no clock outside.
set_false_path -hold -from [get_ports ring_rst_n]

# Clock crossings
# Bound configuration words from ring_clk to clk by one core period. Each word is held until its toggle has passed two synchronizer flops, so its bits arrive together.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Skip hold between the asynchronous clocks, ring_clk to clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Bound status and counter words from clk to ring_clk the same way.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Skip hold between the asynchronous clocks, clk to ring_clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
