# rdn: release 1.0's outline, floorplan, pins and placement; from release
# 1.2 on its clock is a trunk (floorplan note, clock trunk of release 1.2)

# Clock tree: the macro branches and unit gates off the root tree, the
# unpacker's gate kept where placement put it, beside its enable's logic
export POST_CTS_TCL = $(ROOT)/flow/clock_trunk.tcl
export RDN_TRUNK_KEEP = u_unpack_gate/u_cell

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
# The row counter that revision B's decode reads, given drive 4 by the
# finishing round, since revision B taps it from the band (flow/eco_finish.tcl)
export RDN_REVB_SOURCE_REGISTERS = u_unpack/line_row*

# Revision B: the derivative's finishing scripts, repeaters on the ECO's
# slow nets and a layer hop for antenna violations at gates outside the
# channels; each does nothing where it finds nothing to mend
export RDN_REVB_FINISH_TCL = $(ROOT)/flow/eco_revb_repeat.tcl $(ROOT)/flow/eco_antenna_hop.tcl
