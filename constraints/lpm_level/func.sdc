# core clock
set period 8.695
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mission mode: scan shift off
set_case_analysis 0 [get_ports scan_en]

# mission mode: the banks stay on their functional port.
# The mode is held at the macros' A_BIST_EN pins, where each macro picks its port, and not on
# the registers that drive them, whose own paths are timed like any core path.
set_case_analysis 0 [get_pins */A_BIST_EN]

# drivers and loads at the top's channel wiring
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports clk]
set_load 0.02 [all_outputs]

# Every partition port meets a register of the top or of the next partition across one channel.
# Of the 8.445 ns that a 115 MHz cycle leaves after uncertainty, 2.5 ns are inside each end and
# the channel takes the rest, so each port sees the far register and the channel as 5.9 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# lookup
set_input_delay {*}$outside -max 5.9 [get_ports in_*]
set_input_delay {*}$outside -min 0.0 [get_ports in_*]
set_output_delay {*}$outside -max 5.9 [get_ports out_*]
set_output_delay {*}$outside -min 0.0 [get_ports out_*]

# The synchronized reset reaches every register of the partition, so its tree takes most of
# the cycle. The top drives it from its reset register over a dedicated buffered net within
# 2.5 ns, which leaves about 5.5 ns for the tree and recovery.
set_input_delay {*}$outside -max 2.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# level number, rewrite bus, fences, events and BIST
set control_inputs [get_ports -filter "direction == input" {level_id* wr_* bist_*}]
set control_outputs [get_ports -filter "direction == output" {wr_* fence_* stat_* bist_*}]
set_input_delay {*}$outside -max 5.9 $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs
set_output_delay {*}$outside -max 5.9 $control_outputs
set_output_delay {*}$outside -min 0.0 $control_outputs

# The scan ports are wired to the next partition like any other port, so they keep the same
# budget outside shift mode.
set_input_delay {*}$outside -max 5.9 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 5.9 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
