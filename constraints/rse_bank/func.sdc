# rse_bank functional mode

# Core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan logic is idle in this mode and is timed in the shift mode instead.
set_case_analysis 0 [get_ports scan_en]
# Test mode is low in functional operation. No bank logic reads it, so this only states the mode.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The line memories have a typical view only, so they carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# Each output drives one clamp in the top and about 20 um of wire to it.
set_load 5 [all_outputs]

# Budgets outside the ports, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Beat interface from the crossbar
set_input_delay {*}$outside -max 700 [get_ports beat_*]
set_input_delay {*}$outside -min 0 [get_ports beat_*]
set_output_delay {*}$outside -max 700 [get_ports hold]
set_output_delay {*}$outside -min 0 [get_ports hold]

# Line interface to egress
set_input_delay {*}$outside -max 700 [get_ports line_ready]
set_input_delay {*}$outside -min 0 [get_ports line_ready]
set_output_delay {*}$outside -max 700 [get_ports {line_valid line_index[*] line_tag[*] line_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {line_valid line_index[*] line_tag[*] line_data[*]}]

# Reset and BIST from the power controller and the sequencer
set_input_delay {*}$outside -max 700 [get_ports {rst_n bist_start}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n bist_start}]
set_output_delay {*}$outside -max 700 [get_ports {bist_done bist_fail}]
set_output_delay {*}$outside -min 0 [get_ports {bist_done bist_fail}]

# Scan ports
set_input_delay {*}$outside -max 700 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 700 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
