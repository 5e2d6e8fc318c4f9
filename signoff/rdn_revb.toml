include = "signoff/rdn.limits.toml"
# Written by eco/revb.mk into the patched copy of the sources
design = "build/rdn/revb/design.json"

[files]
synth = "build/revb/synth.v"
odb = "build/revb/final.odb"
gds = "build/revb/final.gds"

# Revision B is an ECO on the routed revision A database. The old decode
# gates of the group B read enables are removed, and their names follow
# revision A's synthesis, so the whole crossbar unit is excepted here. The
# cell goals below still bound what is added and moved.
[frozen]
start = "build/rdn/final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline", "placement"]
except = ["u_linebuf/u_xbar/*"]
reason = "The functional ECO replaces the group B bank-select decode inside u_linebuf/u_xbar."

# The specification's limits on the ECO
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# White-box bench on the patched copy, with revision B's access schedule
[[extra_bench]]
top = "rdn_whitebox_tb"
files = ["build/rdn/revb/src/tb/rdn_axis_monitor.sv", "build/rdn/revb/src/tb/rdn_axil_monitor.sv", "build/rdn/revb/src/tb/rdn_tb.sv", "build/rdn/revb/src/tb/rdn_whitebox_tb.sv"]
plusargs = ["+test=workload +cases=build/rdn/revb/src/tests/cases +whitebox_revision=B", "+test=config +cases=build/rdn/revb/src/tests/cases +whitebox_revision=B", "+test=stalls +seed=3 +cases=build/rdn/revb/src/tests/cases +whitebox_revision=B", "+case=rows +cases=build/rdn/revb/src/tests/cases +whitebox_revision=B", "+case=frames +cases=build/rdn/revb/src/tests/cases +whitebox_revision=B"]

# Modes, each with its own SDC
[[mode]]
name = "func"
sdc = ["flow/constraints/rdn_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rdn_shift.sdc"]

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "The macro's Liberty limits these pins to 0.04 ns, which no kit cell can drive, and its tables do not change with slew. The SDC holds them, with the whole block, to the 0.5 ns that the macro sets for its other inputs."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain flops after synthesis, and the chains are stitched by placement."

# Budgets the specification leaves open
# axil_clk_en comes from a register beside the clock divider, so it gets
# half a core period.
[[timing.port]]
name = "axil_clk_en"
modes = ["func"]
input_ns = [0.0, 6.0]

# Scan ports carry no function in this mode and keep the pixel budgets.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.8]

# The tester drives and strobes every data port at half the 40 ns scan period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Drivers and loads at the boundary
[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Resets
# Each reset port is asynchronous at the pin and enters a two-stage
# synchronizer on clk. Test mode bypasses the synchronizers, so the entries
# hold in functional mode only.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1_n"]
modes = ["func"]
reason = "core reset, synchronized on assertion and release before it reaches any register"

[[crossing]]
scheme = "reset"
from = ["axil_rst_n"]
to = ["u_regs.u_axil_reset_sync.stage1_n"]
modes = ["func"]
reason = "register-file reset, synchronized on assertion and release before it reaches any register"

# Ports without logic
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[12]", "m_axis_tdata[13]", "m_axis_tdata[14]", "m_axis_tdata[15]"]
reason = "bits 15:12 of an output sample are zero"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what = "constant_output"
names = ["s_axil_rdata[16]", "s_axil_rdata[18]", "s_axil_rdata[19]", "s_axil_rdata[21]",
         "s_axil_rdata[23]", "s_axil_rdata[24]", "s_axil_rdata[25]", "s_axil_rdata[26]",
         "s_axil_rdata[27]", "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[30]",
         "s_axil_rdata[31]"]
reason = "no register has these bits, apart from the identifier, whose value is zero in them"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are word-aligned and address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
         "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
         "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
         "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
         "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "no writable register has bits above 15"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]"]
reason = "bits 15:12 of an input sample are ignored"
