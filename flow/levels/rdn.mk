# rdn: release 1.0's outline, floorplan, pins and placement; from release
# 1.2 on its clock is a trunk (floorplan note, clock trunk of release 1.2)

# Spare cells (release 1.3): groups in the ECO region and the channel
# beside banks 3 and 5, one at every other channel mouth and a grid over
# the band, with the band's spare flops behind gates at four mouths
# (floorplan note, spare cells)
export RDN_SPARE_TCL = $(ROOT)/flow/spares.tcl
export RDN_SPARE_ECO_GROUPS = 2
export RDN_SPARE_CHANNEL_GROUPS = 9
export RDN_SPARE_GRID = 6 3
export RDN_SPARE_GATE_MOUTHS = mouth1s mouth2n mouth3s mouth4n
RDN_SPARE_GATES = spare_gate_eco $(addprefix spare_gate_,$(RDN_SPARE_GATE_MOUTHS))

# Mapped need of revision B's patch, from eco/spare_map.py on release 1.2's
# 30 copied gates plus the ECO's tap buffers. The floorplan check wants
# twice each count in the ECO region, the channel and the mouths.
export RDN_SPARE_NEED = nand2_2 13 nor2_2 6 inv_2 2 a21oi_2 6 o21ai_2 2 mux2_1 1 buf_2 1 buf_4 6 buf_8 5 buf_16 1

# Routing: the spare outputs' contacts and met1 pads after global routing,
# with blockages that keep the detailed router off them until the
# post-route ECO's last round
export POST_GLOBAL_ROUTE_TCL = $(ROOT)/flow/spare_stubs.tcl
export RDN_ECO_LAST_TCL = $(ROOT)/flow/spare_blockages.tcl

# Clock tree: the macro branches and unit gates off the root tree, the
# unpacker's gate kept where placement put it, beside its enable's logic,
# and the spare gates held where they were made (FIRM, since the tree
# builder moves clock gates), which set no target for the macros
export PRE_CTS_TCL = $(ROOT)/flow/spare_gates.tcl
export POST_CTS_TCL = $(ROOT)/flow/clock_trunk.tcl
export RDN_TRUNK_KEEP = u_unpack_gate/u_cell $(RDN_SPARE_GATES)
export RDN_TRUNK_IGNORE = spare_gate_*

# Clock trunk: the values that depend on the outline, for the 918 um band.
# The taps of each unit are balanced against each other, since the band's
# far taps sit behind up to four repeaters; far loads that spread beyond
# the reach around a chain's last repeater get a repeater for each group;
# and long trunk nets are cloned before any chain is measured (floorplan
# note, clock trunk of release 1.2).
export RDN_TRUNK_TAP_BOX = 500.0
export RDN_TRUNK_BRANCH_BOX = 1200.0
export RDN_TRUNK_REACH = 500.0
export RDN_TRUNK_COLUMN_REACH = 750.0
export RDN_TRUNK_PIN_REACH = 800.0
export RDN_TRUNK_TAP_BALANCE = 1
export RDN_TRUNK_REPEAT_GROUPS = 1
export RDN_TRUNK_CLONE = 1

# Post-route ECO: the derivative's last slew round on sign-off's parasitics
# between release 1.0's slew and hold rounds (flow/eco_finish.tcl), for the
# trunk's long wires and any detour of a macro clock wire
export RDN_ECO_FINISH_TCL = $(ROOT)/flow/eco_finish.tcl

# Revision B: a metal-only ECO on the spare cells (release 1.3), and its
# channel check on every cell whose connections change
export RDN_REVB_METAL = 1
RDN_REVB_CELLS_ARGS = --metal-only
