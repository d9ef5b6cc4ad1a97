# SETTINGS
# The 1.2 GHz grade: periods and port budgets in ps, from the grade's limits. The budgets
# keep the release's shares of the period: tri_* 40%, depth_* 50%, stamp* 45% of core_clk,
# axi_* 55% of cfg_clk.
set core_period 833
set cfg_period 1666
set tri_budget 333
set depth_budget 417
set stamp_budget 375
set axi_budget 917
set scan_budget 100

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk is core_clk divided by two outside the block, rising with every other core_clk
# edge, so both clocks are timed together and crossings get one core_clk period.
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode keeps the scan multiplexers on their data inputs
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeram7_64x256}]

# Port budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl

# CORE_CLK: TRIANGLE IN
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $tri_budget [get_ports {tri_valid tri_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tri_valid tri_data[*]}]
set_output_delay {*}$outside -max $tri_budget [get_ports tri_ready]
set_output_delay {*}$outside -min 0 [get_ports tri_ready]

# CORE_CLK: DEPTH UPDATE IN
set_input_delay {*}$outside -max $depth_budget [get_ports {depth_valid depth_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {depth_valid depth_data[*]}]
set_output_delay {*}$outside -max $depth_budget [get_ports depth_ready]
set_output_delay {*}$outside -min 0 [get_ports depth_ready]

# CORE_CLK: STAMP OUT
set_input_delay {*}$outside -max $stamp_budget [get_ports {stamp0_ready stamp1_ready}]
set_input_delay {*}$outside -min 0 [get_ports {stamp0_ready stamp1_ready}]
set_output_delay {*}$outside -max $stamp_budget [get_ports {stamp0_valid stamp0_data[*] stamp1_valid stamp1_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {stamp0_valid stamp0_data[*] stamp1_valid stamp1_data[*]}]

# CORE_CLK: SCAN PORTS
# The chains carry no data in functional mode, so the scan ports get a token budget and
# every path through them stays constrained.
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# CFG_CLK: AXI4-LITE
set outside [at_mean_arrival cfg_clk]
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
  axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid
  axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$outside -max $axi_budget $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max $axi_budget $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# RESETS
# The reset ports are launched from their own clock's edge without a budget; the bounds
# below replace the setup check, and the synchronizers take any hold time.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]

# core_rst_n is asynchronous at the port and enters only the first stage of its two-flop
# synchronizer, so its setup is bounded to one core_clk period instead of a budget.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]

# Hold on core_rst_n is left to the synchronizer, which resolves any arrival time.
set_false_path -hold -from [get_ports core_rst_n]

# cfg_rst_n is asynchronous at the port and enters only the first stage of a two-flop
# synchronizer on each clock. Its setup into the cfg_clk synchronizer is bounded to one
# cfg_clk period instead of a budget.
set_max_delay -ignore_clock_latency $cfg_period -from [get_ports cfg_rst_n] -to [get_clocks cfg_clk]

# The core_clk synchronizer of cfg_rst_n clears the marker generation, and its setup is
# bounded to one core_clk period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports cfg_rst_n] -to [get_clocks core_clk]

# Hold on cfg_rst_n is left to the synchronizers, which resolve any arrival time.
set_false_path -hold -from [get_ports cfg_rst_n]
