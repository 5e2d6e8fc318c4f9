# rdn functional mode for the hand-off timing views

# write_timing_model puts an arc only on a clock that is defined at a port,
# so the register bus, timed against axil_clk from the gate output, would
# get none. Here the register file runs on clk through its gate, and the bus
# paths get the two clk cycles that axil_clk gives them. Every other line
# follows rdn_func.sdc, and the two files must change together.

# Core clock
create_clock -name clk -period 12.12 [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Slew
set_max_transition 0.5 [current_design]

# Reference registers of the port budgets
# The bus budgets count from the register file's own mean arrival, as in
# functional mode. axil_clk is created only to find that register and the
# core's, and is deleted before any constraint refers to it.
source /opt/signoff/sdc.tcl
set axil_gate [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" \
  [get_fanout -from [get_ports axil_clk_en] -flat -only_cells]]
if {[llength $axil_gate] != 1} {
  error "expected one clock gate behind axil_clk_en, found [llength $axil_gate]"
}
create_generated_clock -name axil_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects $axil_gate -filter "direction == output"]
set core_clock [at_mean_arrival clk]
set register_clock [lreplace [at_mean_arrival axil_clk] 1 1 clk]
delete_generated_clock [get_clocks axil_clk]

# Pixel input link, west edge
set pixel_inputs [get_ports {s_axis_tdata* s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_clock -max 5.5 $pixel_inputs
set_input_delay {*}$core_clock -min 0.0 $pixel_inputs
set_output_delay {*}$core_clock -max 4.8 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

# Pixel output link, east edge
set pixel_outputs [get_ports {m_axis_tdata* m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_clock -max 4.8 $pixel_outputs
set_output_delay {*}$core_clock -min 0.0 $pixel_outputs
set_input_delay {*}$core_clock -max 5.5 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_tready]

# Register bus, north edge
set bus_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb*
  s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set bus_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
  s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$register_clock -max 12.1 $bus_inputs
set_input_delay {*}$register_clock -min 0.0 $bus_inputs
set_output_delay {*}$register_clock -max 11.0 $bus_outputs
set_output_delay {*}$register_clock -min 0.0 $bus_outputs
# Every register that captures a bus input or drives a bus output is clocked
# only by axil_clk, so it acts on every second clk edge, and the bus master
# runs on the same divided phase (scripts/check_bus_clock.tcl checks the
# registers on the layout). Setup is therefore checked two clk cycles after
# launch and hold at the launch edge, as axil_clk does in functional mode.
set_multicycle_path 2 -setup -end -from $bus_inputs
set_multicycle_path 1 -hold -end -from $bus_inputs
set_multicycle_path 2 -setup -start -to $bus_outputs
set_multicycle_path 1 -hold -start -to $bus_outputs

# Clock enable of the register-file clock
set_input_delay {*}$core_clock -max 6.0 [get_ports axil_clk_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports axil_clk_en]

# Scan ports keep the pixel budgets
set_input_delay {*}$core_clock -max 5.5 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 4.8 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]

# Resets
# Both resets are asynchronous at the pin and enter two-stage synchronizers.
# They start from a zero input delay and are bounded by one core period in
# place of the setup check, and they have no hold requirement.
set reset_ports [get_ports {rst_n axil_rst_n}]
set_input_delay {*}$core_clock 0.0 $reset_ports
set_max_delay 12.12 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
# The response valids are gated by axil_rst_n itself, and
# these port-to-port paths get one axil_clk period (two clk periods) from
# the pin, counting the bus output budget, as in functional mode.
set reset_outputs [get_ports {s_axil_bvalid s_axil_rvalid}]
set_max_delay 24.24 -ignore_clock_latency -from [get_ports axil_rst_n] -to $reset_outputs
# m_axis_tvalid is gated by rst_n itself, and this port-to-port path gets
# one clk period from the pin, counting the pixel output budget, as in
# functional mode.
set_max_delay 12.12 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports m_axis_tvalid]
