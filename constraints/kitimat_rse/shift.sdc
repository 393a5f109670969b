# kitimat_rse scan shift mode

# Clocks
# The tester shifts every chain at 100 MHz, each chain on its own clock.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Every scan flop takes its scan input, and clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
# Test mode keeps the clamps open, so partition chains reach their scan outputs.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so they carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set jtag [at_mean_arrival tck]

# Scan ports
# Chain 13 shifts on pclk and chain 14 on tck. Every other chain, the
# partition chains included, shifts on clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 47} {incr chain} {
  if {$chain ni {13 14}} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core -max 2500 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 2500 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 2500 [get_ports {scan_in[13]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[13]}]
set_output_delay {*}$apb -max 2500 [get_ports {scan_out[13]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[13]}]
set_input_delay {*}$jtag -max 2500 [get_ports {scan_in[14]}]
set_input_delay {*}$jtag -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$jtag -max 2500 [get_ports {scan_out[14]}]
set_output_delay {*}$jtag -min 0 [get_ports {scan_out[14]}]

# Resets
# The raw resets are asynchronous, as in the functional mode: each enters only
# the first stage of its own domain's reset synchronizer, and trst_n also
# clears the BIST request synchronizer in the core clock; the sign-off
# configuration lists each as a reset crossing, which the crossings check
# traces. A synchronizer's first stage resolves an asynchronous edge, so these
# paths have no hold check. Their delay is bounded by the scan ports' budget of
# 2.5 ns, counted from the clock edge itself. On run 14 the hold check from
# preset_n into the APB reset synchronizer, with the port timed as a
# synchronous input, missed by 26.0 ps at SS.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports preset_n]
set_input_delay 0 -clock tck [get_ports trst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports {rst_n preset_n trst_n}]
set_false_path -hold -from [get_ports {rst_n preset_n trst_n}]

# Functional ports
# Their registers shift with the chains, so the ports keep the budgets of the
# functional mode against the shift clocks.
set flit_inputs [get_ports {in_valid in_tile[*] in_coord[*] in_data[*] eg_ready pm_off_req}]
set flit_outputs [get_ports {in_ready eg_valid eg_tile[*] eg_addr[*] eg_data[*] tile_done tile_done_id[*] pm_off_ack pm_idle}]
set_input_delay {*}$core -max 550 $flit_inputs
set_input_delay {*}$core -min 0 $flit_inputs
set_output_delay {*}$core -max 550 $flit_outputs
set_output_delay {*}$core -min 0 $flit_outputs
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs
set_input_delay {*}$jtag -max 2500 [get_ports {tms tdi}]
set_input_delay {*}$jtag -min 0 [get_ports {tms tdi}]
set_output_delay {*}$jtag -max 2500 [get_ports tdo]
set_output_delay {*}$jtag -min 0 [get_ports tdo]

# Crossings between the shift clocks
# No chain crosses from one clock to another, so a path from a register of
# one shift clock to another clock is one of the functional crossings of the
# APB and JTAG sides. They keep the bounds of the functional mode: held data
# behind synchronized handshakes, with one core period on their delay and no
# hold check. Paths from ports keep the port budgets above.
set apb_registers [all_registers -clock [get_clocks pclk]]
set core_registers [all_registers -clock [get_clocks clk]]
set jtag_registers [all_registers -clock [get_clocks tck]]
set_max_delay 1250 -ignore_clock_latency -from $apb_registers -to [get_clocks clk]
set_false_path -hold -from $apb_registers -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from $core_registers -to [get_clocks pclk]
set_false_path -hold -from $core_registers -to [get_clocks pclk]
set_max_delay 1250 -ignore_clock_latency -from $jtag_registers -to [get_clocks clk]
set_false_path -hold -from $jtag_registers -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from $core_registers -to [get_clocks tck]
set_false_path -hold -from $core_registers -to [get_clocks tck]
