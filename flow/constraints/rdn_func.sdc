# rdn functional mode

# Core clock
create_clock -name clk -period 12.12 [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Register-file clock
# axil_clk is clk with every second pulse removed by the clock gate that
# axil_clk_en opens. The gate is found as the latch gate cell in the fanout of
# that port, so the constraint follows the netlist through any port buffer.
set axil_gate [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" \
  [get_fanout -from [get_ports axil_clk_en] -flat -only_cells]]
if {[llength $axil_gate] != 1} {
  error "expected one clock gate behind axil_clk_en, found [llength $axil_gate]"
}
create_generated_clock -name axil_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects $axil_gate -filter "direction == output"]
set_clock_uncertainty -setup 0.36 [get_clocks axil_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axil_clk]

# Mode
# The implementation flow reads this file with flow_test_pins_free set and
# leaves both pins open, so that shift paths get hold repair too.
if {![info exists ::flow_test_pins_free]} {
  # Functional mode holds the scan enable low.
  set_case_analysis 0 [get_ports scan_en]
  # Test mode low keeps both reset synchronizers in the reset paths.
  set_case_analysis 0 [get_ports test_mode]
}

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
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival axil_clk]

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

# Clock enable of the register-file clock
set_input_delay {*}$core_clock -max 6.0 [get_ports axil_clk_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports axil_clk_en]

# Scan ports carry no function in this mode. They keep the pixel budgets so
# that their paths stay timed.
set_input_delay {*}$core_clock -max 5.5 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 4.8 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]

# Test pins, open in the implementation flow only
if {[info exists ::flow_test_pins_free]} {
  set_input_delay {*}$core_clock 0.0 [get_ports {scan_en test_mode}]
  # scan_en changes at the pace of the 40 ns scan clock, so its paths get the
  # shift budget of the scan ports (20 ns) rather than a core period. Its
  # buffer tree is still timed, and its hold repaired, in the flow.
  set_max_delay 20.0 -from [get_ports scan_en]
  # test_mode is static through every test session and changes only with the
  # clocks stopped, so its paths (the reset bypasses) are not timed.
  set_false_path -from [get_ports test_mode]
}

# Resets
# Both reset ports are asynchronous at the pin and enter two-stage
# synchronizers. They get a zero input delay, so that their paths start from
# a clock, and a bound of one core period in place of the setup check.
set reset_ports [get_ports {rst_n axil_rst_n}]
set_input_delay {*}$core_clock 0.0 $reset_ports
set_max_delay 12.12 -ignore_clock_latency -from $reset_ports
# An asynchronous input has no hold requirement, since the first
# synchronizer stage may go metastable in any case.
set_false_path -hold -from $reset_ports
# With test_mode open in the implementation flow, the reset ports also reach
# the bus outputs through the synchronizer bypass, which only shift mode
# uses. Those paths get the shift bound, except at the outputs that the
# pin gates directly, whose bounds below hold in the flow too.
set reset_output_names {s_axil_bvalid s_axil_rvalid m_axis_tvalid}
if {[info exists ::flow_test_pins_free]} {
  set bypass_outputs {}
  foreach port [all_outputs] {
    if {[get_full_name $port] ni $reset_output_names} {
      lappend bypass_outputs $port
    }
  }
  set_max_delay 40.0 -ignore_clock_latency -from $reset_ports -to $bypass_outputs
}

# Bus outputs low in an AXI4-Lite reset
# The response valids are low whenever axil_rst_n is low, gated by the pin
# itself (AXI4-Lite: BVALID and RVALID low during a reset
# that may begin asynchronously). These port-to-port paths have no clock
# relationship, so they get a bound in place of the setup check: one
# axil_clk period from the pin, counting the 11.0 ns output budget that the
# bus master keeps, so the outputs are low at the master before the second
# axil_clk edge after the fall, whatever the phase of the fall. Hold is
# taken off with the other reset paths above.
set reset_outputs [get_ports {s_axil_bvalid s_axil_rvalid}]
set_max_delay 24.24 -ignore_clock_latency -from [get_ports axil_rst_n] -to $reset_outputs

# Pixel output low in a core reset
# m_axis_tvalid is low whenever rst_n is low, gated by the pin itself
# (AXI4-Stream: TVALID low during a reset that may begin asynchronously).
# This port-to-port path has no clock relationship either, so it gets one
# clk period from the pin, counting the 4.8 ns output budget that the sink
# keeps, so the output is low at the sink before the second clk edge after
# the fall, whatever the phase of the fall. Hold is taken off with the other
# reset paths above.
set_max_delay 12.12 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports m_axis_tvalid]
