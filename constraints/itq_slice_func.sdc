# Slice constraints, functional mode

# Core clock
set clk_period 1149
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
# The session that writes the slice's timing views sets port_drivers to 0, because write_timing_model would add the clock driver's delay to every arc.
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# Every slice port has a flop at its pin. The top takes 60% of the period outside the slice and leaves 40% inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {0.6 * $clk_period}]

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

# Pairs and close tokens
budget_ports $outside $port_budget {in_pair_* in_close_*} {out_queue_credit out_batch_credit}

# Ray operations and results
budget_ports $outside $port_budget {in_rayop_* in_result_*} {out_rayop_credit out_result_credit out_error*}

# Descriptor fetch
budget_ports $outside $port_budget {desc_req_ready in_desc_*} {desc_req_valid desc_req_line*}

# Transformed rays
budget_ports $outside $port_budget {ray_ready} {ray_valid ray_data*}

# Final hits
budget_ports $outside $port_budget {fhit_ready} {fhit_valid fhit_data*}

# Reset
# The top delivers rst_n already synchronized to clk, and the slice registers it at the pin.
budget_ports $outside $port_budget {rst_n} {}

# Scan
budget_ports $outside $port_budget {scan_en scan_in*} {scan_out*}
