# clocks
set core_period 8.695
set apb_period 20.0
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# memory test runs with test controls off
set_case_analysis 0 [get_ports test_mode]

# memory test runs with scan shift off
set_case_analysis 0 [get_ports scan_en]

# memory test: every top macro takes its BIST port.
# The mode is held at the macros' A_BIST_EN pins, where each macro picks its port, and not on
# the registers that drive them, whose own paths are timed like any core path.
# The partitions' banks are held so by the partitions' own constraints.
set_case_analysis 1 [get_pins */A_BIST_EN]

# A partition's key leaves top-aligned, so the six low key bits that each level passes to
# the next are always zero. They drive no path.
set zero_key_bits {}
foreach partition {u_level3 u_level4 u_level5} {
  foreach bit {0 1 2 3 4 5} {
    lappend zero_key_bits $partition/in_key\[$bit\]
  }
}
set_case_analysis 0 [get_pins $zero_key_bits]

# drivers and loads at the package
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# lookup, beside the parser
set_input_delay {*}$core -max 3.3 [get_ports {lkp_valid lkp_dst* lkp_tag*}]
set_input_delay {*}$core -min 0.0 [get_ports {lkp_valid lkp_dst* lkp_tag*}]
set_output_delay {*}$core -max 3.3 [get_ports lkp_ready]
set_output_delay {*}$core -min 0.0 [get_ports lkp_ready]

# result
set_output_delay {*}$core -max 3.75 [get_ports res_*]
set_output_delay {*}$core -min 0.0 [get_ports res_*]

# host image stream, across the die
set_input_delay {*}$core -max 4.6 [get_ports {host_valid host_data*}]
set_input_delay {*}$core -min 0.0 [get_ports {host_valid host_data*}]
set_output_delay {*}$core -max 4.6 [get_ports host_ready]
set_output_delay {*}$core -min 0.0 [get_ports host_ready]

# APB
set_input_delay {*}$apb -max 10.0 [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$apb -min 0.0 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$apb -max 10.0 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb -min 0.0 [get_ports -filter "direction == output" apb_*]

# Scan: chains 0 to 7 on the core clock, chain 8 on the APB clock. The core chains' ports get the
# host port's budget here, inside the period, and the tester's 10 ns in shift mode only.
set core_scan_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 4.6 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 4.6 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$apb -max 10.0 [get_ports scan_in[8]]
set_input_delay {*}$apb -min 0.0 [get_ports scan_in[8]]
set_output_delay {*}$apb -max 10.0 [get_ports scan_out[8]]
set_output_delay {*}$apb -min 0.0 [get_ports scan_out[8]]

# The resets are asserted asynchronously and released through reset_sync. Their arrival is
# bounded to one core cycle from the pin, and hold does not apply.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $core_period
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB requests and acknowledges cross between the asynchronous clocks through two-flop
# synchronizers, with the data held until the far side has taken it. Every crossing is bounded
# to one core cycle so that held data settles before its qualifier is synchronized.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
