# Setup at ss on global-route parasitics, functional mode, for judging a
# floorplan before detailed routing (RDN_ODB: a global-routed database)

proc fail {message} {
  puts "FAIL: global-route timing ($message)"
  exit 1
}

foreach name {RDN_ODB RDN_BUILD} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set macro_lib $::env(RDN_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach file [list $::env(RDN_ODB) $macro_lib $kit_lib] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
set root [file normalize [file join [file dirname [info script]] ..]]
set ::env(RDN_ROOT) $root
set pixel_bound [expr {[info exists ::env(RDN_PIXEL_SLACK_NS)] ? $::env(RDN_PIXEL_SLACK_NS) : 0.2}]

define_corners slow
read_liberty -corner slow $kit_lib
read_liberty -corner slow $macro_lib
if {[catch {read_db $::env(RDN_ODB)} message]} {
  fail "cannot read $::env(RDN_ODB): $message"
}
set block [ord::get_db_block]
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
if {$guided == 0} {
  fail "no global-route guides in the database"
}
source $root/flow/layer_rc.tcl

# The port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
source $root/flow/constraints/rdn_func.sdc
if {[catch {estimate_parasitics -global_routing} message]} {
  fail "estimate_parasitics: $message"
}

# Worst path and totals
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3
set worst [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set violating [llength [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]]
if {$worst eq ""} {
  fail "no timed path"
}

# Pixel input path: every s_axis input to any endpoint
set pixel_ports [get_ports -quiet {s_axis_t*}]
set pixel_ports [lsearch -all -inline -not [lmap port $pixel_ports {
  expr {[get_property $port direction] eq "input" ? $port : ""}}] ""]
if {![llength $pixel_ports]} {
  fail "no s_axis input ports"
}
report_checks -path_delay max -from [get_ports s_axis_tvalid] -format full_clock_expanded -digits 3
set pixel [get_property [lindex [find_timing_paths -path_delay max -from $pixel_ports] 0] slack]
set tvalid [get_property [lindex [find_timing_paths -path_delay max -from [get_ports s_axis_tvalid]] 0] slack]
if {$pixel eq "" || $tvalid eq ""} {
  fail "no timed path from the pixel inputs"
}

puts [format "guided nets %d" $guided]
puts [format "setup at ss, functional mode: worst %.3f ns, total %.3f ns, %d endpoints under 0" $worst $total $violating]
puts [format "pixel inputs: worst %.3f ns, s_axis_tvalid %.3f ns, bound +%.2f ns" $pixel $tvalid $pixel_bound]
set misses {}
if {$worst < 0.0} {
  lappend misses [format "setup %.3f ns" $worst]
}
if {$pixel < $pixel_bound} {
  lappend misses [format "pixel input %.3f ns under +%.2f" $pixel $pixel_bound]
}
if {[llength $misses]} {
  fail [join $misses "; "]
}
puts [format "PASS: global-route timing (setup %+.3f ns, pixel input %+.3f ns)" $worst $pixel]
