# kitimat_rse functional mode

# Clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan logic is idle in this mode and is timed in the shift mode instead.
set_case_analysis 0 [get_ports scan_en]
# Test mode is low in operation, so clock gates follow their enables and the
# clamps follow the isolate flop.
set_case_analysis 0 [get_ports test_mode]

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

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set jtag [at_mean_arrival tck]

# Ingress and egress
set flit_inputs [get_ports {in_valid in_tile[*] in_coord[*] in_data[*] eg_ready}]
set flit_outputs [get_ports {in_ready eg_valid eg_tile[*] eg_addr[*] eg_data[*]}]
set_input_delay {*}$core -max 450 $flit_inputs
set_input_delay {*}$core -min 0 $flit_inputs
set_output_delay {*}$core -max 450 $flit_outputs
set_output_delay {*}$core -min 0 $flit_outputs

# Tile done and power manager
set_input_delay {*}$core -max 550 [get_ports pm_off_req]
set_input_delay {*}$core -min 0 [get_ports pm_off_req]
set_output_delay {*}$core -max 550 [get_ports {tile_done tile_done_id[*] pm_off_ack pm_idle}]
set_output_delay {*}$core -min 0 [get_ports {tile_done tile_done_id[*] pm_off_ack pm_idle}]

# APB
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# JTAG
set_input_delay {*}$jtag -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$jtag -min 0 [get_ports {tms tdi}]
set_output_delay {*}$jtag -max 10000 [get_ports tdo]
set_output_delay {*}$jtag -min 0 [get_ports tdo]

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
set_input_delay {*}$core -max 450 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 450 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[13]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[13]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[13]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[13]}]
set_input_delay {*}$jtag -max 10000 [get_ports {scan_in[14]}]
set_input_delay {*}$jtag -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$jtag -max 10000 [get_ports {scan_out[14]}]
set_output_delay {*}$jtag -min 0 [get_ports {scan_out[14]}]

# Partition scan inputs
# Each reaches only scan inputs of flops whose scan enable is the partition's
# scan_en, which is 0 here, but the partition's timing view cannot carry that
# case analysis. Their setup is timed in the shift mode and their hold stays
# timed here. make scan-input-check proves the structure on the partition.
set_false_path -setup -to [get_pins {u_bank*/scan_in[*]}]

# Resets
# The input delays count from the clock edge itself, not from the registers'
# mean arrival: the bound below ignores clock latency, but a reference pin's
# latency would still be added to the arrival (720 ps at the top).
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports preset_n]
set_input_delay 0 -clock tck [get_ports trst_n]
# The three raw resets are asynchronous and enter reset synchronizers of their
# own domains, and raw trst_n also clears the BIST request that leaves the tck
# domain. Their delay is bounded to one core period and their hold is not checked.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n preset_n trst_n}]
set_false_path -hold -from [get_ports {rst_n preset_n trst_n}]

# APB and core crossings
# Descriptor words and register reads cross under a request and acknowledge
# handshake, and every word is held until its acknowledge returns. A bound of
# one core period keeps data ahead of the two-stage synchronizer on the request.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Core status and acknowledges reach the APB side through synchronizers and are
# held while the request stands, so the same bound applies in this direction.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# JTAG and core crossings
# BIST start leaves the TAP and BIST status returns to it through synchronizers,
# and both are static while they cross, so only a bound on their delay is kept.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
