# rdn scan shift mode

# Scan clock
# In shift every clock gate passes each pulse, so the register-file domain
# runs on clk too and needs no clock of its own.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Mode
# Shift holds the scan enable high, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
# The chip's clock spine drives clk, with a clock buffer.
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The line-buffer macro has only a typical view, so it gets twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Slew
# The macro's Liberty limits its address and mask pins to 0.04 ns, which no
# kit cell can drive, and its tables do not change with slew. The whole block,
# those pins included, is held to the 0.5 ns that the macro sets for its
# other inputs.
set_max_transition 0.5 [current_design]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival clk]

# Ports
# The tester drives and strobes every data port at half the scan period,
# scan ports and functional ports alike.
set data_inputs [get_ports {scan_in* s_axis_tdata* s_axis_tuser s_axis_tlast s_axis_tvalid
  m_axis_tready s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
  s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready axil_clk_en}]
set data_outputs [all_outputs]
set_input_delay {*}$scan_clock -max 20.0 $data_inputs
set_input_delay {*}$scan_clock -min 0.0 $data_inputs
set_output_delay {*}$scan_clock -max 20.0 $data_outputs
set_output_delay {*}$scan_clock -min 0.0 $data_outputs

# Resets
# With the synchronizers bypassed the reset ports reach the registers
# directly, but they stay asynchronous at the pin. As in functional mode they
# start from a zero input delay and are bounded, here to one scan period.
set reset_ports [get_ports {rst_n axil_rst_n}]
set_input_delay {*}$scan_clock 0.0 $reset_ports
set_max_delay 40.0 -ignore_clock_latency -from $reset_ports
# An asynchronous input has no hold requirement.
set_false_path -hold -from $reset_ports
# The response valids are also gated by axil_rst_n itself, so that they
# are low whenever the pin is low. Those port-to-port paths
# have no clock relationship and get one scan period from the pin, counting
# the tester's strobe at half the period.
set reset_outputs [get_ports {s_axil_bvalid s_axil_rvalid}]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports axil_rst_n] -to $reset_outputs
# m_axis_tvalid is gated by rst_n itself in the same way and gets the same
# bound from that pin.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports m_axis_tvalid]
