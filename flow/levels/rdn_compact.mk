# Compact derivative rdn_compact: release 1.0's flow in a die of at most
# 5.0 mm2 (floorplan note of the derivative)

# Outline: 493 rows of 2.72 um under the 5.0 mm2 die
export RDN_CORE_UM = 3681.38 1340.96
export RDN_UTILIZATION = 65
export RDN_ASPECT = 2.73

# Channels: release 1.0's outer channels. With one tile taken from each
# (40 um, band 427.8 um) global routing kept overflowing (runs r22 to r29),
# and at 45 um (band 414 um) it routed clean with the band's peak at 63%.
export RDN_OUTER_CHANNEL_UM = 45

# Placement: logic off the rows along the read edges, out of the bus
# channel between the north macros and out of the north outer channel
export PRE_GLOBAL_PLACE_TCL = $(ROOT)/flow/keepouts.tcl
export RDN_READ_EDGE_ROWS = 4
export RDN_KEEPOUT_NORTH = 1

# Placement: the unpacker and its gate's enable cone by the west pins
export PRE_RESIZE_TCL = $(ROOT)/flow/input_region.tcl
export RDN_INPUT_CELLS = u_unpack/* u_unpack_gate/*
export RDN_INPUT_GATE = u_unpack_gate/u_cell
export RDN_INPUT_PORTS = s_axis_*
export RDN_INPUT_FILL = 0.3

# Global routing: the step's own repair and antenna rounds are off, and
# flow/grt_repair.tcl runs the same repairs after the step with congestion
# allowed in their incremental routes, which stopped with GRT-0232 inside
# the step (runs r31, r33 and r34).
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(ROOT)/flow/grt_repair.tcl

# Clock tree: the macro branches and unit gates off the root tree, the
# unpacker's gate kept by the pixel pins
export POST_CTS_TCL = $(ROOT)/flow/clock_trunk.tcl
export RDN_TRUNK_KEEP = u_unpack_gate/u_cell

# Clock trunk: the values that depend on the outline, as release 1.1 built
# them (floorplan note of the derivative). Taps within 500 um, branches
# within 1,200 um, a repeater every 500 um on a trunk wire, every 750 um on
# a column wire and beyond 800 um between a bank gate's buffer and its macro
# pin's buffer; the taps of a unit are not balanced against each other, far
# loads share the chain's last repeater, and no driver is cloned before the
# balancing.
export RDN_TRUNK_TAP_BOX = 500.0
export RDN_TRUNK_BRANCH_BOX = 1200.0
export RDN_TRUNK_REACH = 500.0
export RDN_TRUNK_COLUMN_REACH = 750.0
export RDN_TRUNK_PIN_REACH = 800.0
export RDN_TRUNK_TAP_BALANCE = 0
export RDN_TRUNK_REPEAT_GROUPS = 0
export RDN_TRUNK_CLONE = 0

# Post-route ECO: a last slew round on sign-off's parasitics between
# release 1.0's slew and hold rounds (flow/eco_finish.tcl)
export RDN_ECO_FINISH_TCL = $(ROOT)/flow/eco_finish.tcl
# The row counter that revision B's decode reads, given drive 4 by the
# finishing round, since revision B taps it from the band (flow/eco_finish.tcl)
export RDN_REVB_SOURCE_REGISTERS = u_unpack/line_row*

# Revision B: repeaters on the ECO's slow nets (flow/eco_revb_repeat.tcl),
# then a layer hop for antenna violations at gates outside the channels
# (flow/eco_antenna_hop.tcl), before the ECO's antenna session
export RDN_REVB_FINISH_TCL = $(ROOT)/flow/eco_revb_repeat.tcl $(ROOT)/flow/eco_antenna_hop.tcl
export RDN_ECO_START = $(ROOT)/build/rdn_compact/final.odb
