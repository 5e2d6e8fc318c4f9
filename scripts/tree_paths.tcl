# Worst setup path at ss or worst hold path at ff on a clock-tree database,
# one corner a session (RDN_CORNER slow or fast), parasitics estimated from
# placement, functional mode against the built tree; for run records of a
# tree trial (excerpts by scripts/path_excerpt.py)

proc fail {message} {
  puts "FAIL: tree paths ($message)"
  exit 1
}
foreach name {RDN_ODB RDN_BUILD RDN_CORNER} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corners {
  slow {sky130_fd_sc_hd__ss_100C_1v60.lib max}
  fast {sky130_fd_sc_hd__ff_n40C_1v95.lib min}
}
if {![dict exists $corners $::env(RDN_CORNER)]} {
  fail "RDN_CORNER is $::env(RDN_CORNER), not slow or fast"
}
lassign [dict get $corners $::env(RDN_CORNER)] lib_name delay
set root [file normalize [file join [file dirname [info script]] ..]]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$lib_name
read_liberty $::env(RDN_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
if {[catch {read_db $::env(RDN_ODB)} message]} {
  fail "cannot read $::env(RDN_ODB): $message"
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source $root/flow/layer_rc.tcl
set ::clock_tree_built 1
source $root/flow/constraints/rdn_func.sdc
estimate_parasitics -placement
report_checks -path_delay $delay -group_path_count 1 -fields {slew cap input} -digits 3
report_worst_slack -$delay -digits 3
report_tns -digits 3
