# Hand-off views of the routed block, for one corner a session
# RDN_ODB names the final database, RDN_CORNER the corner (slow, typical,
# fast), RDN_SPEF sign-off's extraction at that corner and RDN_VIEWS the
# output folder.

set corner $::env(RDN_CORNER)
set views $::env(RDN_VIEWS)
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_lib [dict get {
  slow    sky130_fd_sc_hd__ss_100C_1v60.lib
  typical sky130_fd_sc_hd__tt_025C_1v80.lib
  fast    sky130_fd_sc_hd__ff_n40C_1v95.lib
} $corner]

# The macro has only a typical view, which stands in at every corner.
read_liberty $kit_lib/$corner_lib
read_liberty $::env(RDN_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_db $::env(RDN_ODB)

# Sign-off's own extraction of this corner
read_spef $::env(RDN_SPEF)

# Timing model against the functional constraints
# The views' SDC has the register file on clk, so that the register bus gets
# arcs too. The SDC's driving cells are taken off, because the top's own
# drivers time the ports, and write_timing_model would count them into every
# arc.
set ::clock_tree_built 1
source $::env(RDN_ROOT)/flow/constraints/rdn_views.sdc
set_drive 0 [all_inputs]
set_propagated_clock [all_clocks]
write_timing_model -library_name rdn_$corner $views/rdn_$corner.lib

# Corner-independent views, written once
if {$corner eq "typical"} {
  write_verilog $views/rdn.v
  write_verilog -include_pwr_gnd $views/rdn_pg.v
  write_abstract_lef -bloat_occupied_layers $views/rdn.lef
}
