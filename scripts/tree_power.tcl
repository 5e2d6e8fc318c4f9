# Power at the workload on a clock-tree or routed database, before sign-off
# (an estimate for judging a tree before routing)
#
# Reads the database (RDN_ODB) at the typical corner (or RDN_CORNER: slow,
# typical or fast) with parasitics estimated from placement, or from a SPEF
# (RDN_SPEF, such as sign-off's extraction at that corner), the port loads of the
# functional SDC, and the per-pin activity of an earlier sign-off power run
# of the same RTL (RDN_ACTIVITY, the activity script that sign-off wrote for
# it). Pins of cells that the earlier layout did not have, such as a new
# tree's buffers and hold buffers, take the activity that OpenSTA propagates
# from their drivers. Writes the power by group, the clock cells and hold
# buffers by master, and a per-instance table (RDN_REPORT). The macros' power
# is left to sign-off: the flow's macro view has no power tables, and the
# macros' activity does not depend on the tree. Fails if an input is missing
# or too few pins were annotated to trust the figure.

proc fail {message} {
  puts "FAIL: tree power ($message)"
  exit 1
}

foreach name {RDN_ODB RDN_BUILD RDN_ACTIVITY RDN_REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
# The typical corner unless RDN_CORNER names another
set corners {
  slow    sky130_fd_sc_hd__ss_100C_1v60.lib
  typical sky130_fd_sc_hd__tt_025C_1v80.lib
  fast    sky130_fd_sc_hd__ff_n40C_1v95.lib
}
set corner [expr {[info exists ::env(RDN_CORNER)] ? $::env(RDN_CORNER) : "typical"}]
if {![dict exists $corners $corner]} {
  fail "RDN_CORNER is $corner, not one of [dict keys $corners]"
}
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $corners $corner]
set macro_lib $::env(RDN_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
set spef [expr {[info exists ::env(RDN_SPEF)] ? $::env(RDN_SPEF) : ""}]
foreach file [concat $::env(RDN_ODB) $kit_lib $macro_lib $::env(RDN_ACTIVITY) $spef] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

read_liberty $kit_lib
read_liberty $macro_lib
if {[catch {read_db $::env(RDN_ODB)} message]} {
  fail "cannot read $::env(RDN_ODB): $message"
}
set root [file normalize [file join [file dirname [info script]] ..]]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source $root/flow/layer_rc.tcl
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
# The functional mode's clocks, propagated through the built tree, so that
# the tree's cells count in the clock group, and its port loads
set ::clock_tree_built 1
source $root/flow/constraints/rdn_func.sdc

# Activity of the earlier sign-off run, where the pin still exists
namespace eval ::so {}
if {[catch {source $::env(RDN_ACTIVITY)} message]} {
  fail "cannot read the activity: $message"
}
if {![info exists ::so::activity]} {
  fail "no activity in $::env(RDN_ACTIVITY)"
}
set total 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd]} continue
  incr total
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_pin_activity $pin {*}$::so::activity($name)
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
  }
}
set share [expr {100.0 * $annotated / max(1, $total)}]
puts [format "tree power: corner %s, %d of %d pins annotated (%.1f%%)" $corner $annotated $total $share]
if {$share < 80.0} {
  fail [format "only %.1f%% of the pins annotated" $share]
}

report_power

# Per instance, by group of master
set table [open $::env(RDN_REPORT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
array set count {}
array set power {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set values [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [get_full_name $inst] $cell {*}$values] \t]
  if {[regexp {clk|dlygate|dlymetal|sdlclkp} $cell]} {
    if {![info exists count($cell)]} {
      set count($cell) 0
      set power($cell) 0.0
    }
    incr count($cell)
    set power($cell) [expr {$power($cell) + [lindex $values 3]}]
  }
}
close $table
foreach cell [lsort [array names count]] {
  puts [format "tree power: %-36s %6d cells %8.3f mW" $cell $count($cell) [expr {$power($cell) * 1e3}]]
}
puts "tree power: done"
