# Repairs on global-route parasitics, for rdn_compact (after global routing)
#
# Release 1.0 repairs slew, capacitance and timing inside the global-route
# step and then lets the step's incremental routes and antenna repair
# reroute the changed nets. On the derivative those incremental routes
# stopped with GRT-0232 (runs r31, r33 and r34): after the repair, and after
# each antenna round that put 600 to 1,200 diodes on nets, a few g-cells at
# the macros' read edges stayed over capacity, and an incremental route
# fails on any overflow that is left. Run r32 left the repair out, and the
# router's longer paths then left 863 pins over the slew limit after
# routing, too many for the post-route ECO. Here the level skips the step's
# own repair and antenna rounds (SKIP_INCREMENTAL_REPAIR = 1, no
# MAX_REPAIR_ANTENNAS_ITER_GRT) and runs the same repairs in this hook, with
# congestion allowed in their incremental routes, so that an overflow left
# at a read edge goes to the detailed router, which has the real tracks at
# the pins, and is reported here. The antenna repair of release 1.0's hook
# runs last, with congestion allowed too.

# The router writes a congestion report only when g-cells are left over
# capacity (run r36's main route wrote one; runs r32 and r40 wrote none)
proc report_overflow {report} {
  if {![file exists $report]} {
    puts "global-route repair: no [file tail $report] written, no g-cell left over capacity"
    return
  }
  set file [open $report]
  set cells [regexp -all -line {^violation type:} [read $file]]
  close $file
  puts "global-route repair: [file tail $report] lists $cells g-cells over capacity"
}

# Slew and capacitance on global-route parasitics, with the flow's margins
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
report_overflow $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Setup and hold on global-route parasitics
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
report_overflow $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Antennas, as release 1.0's hook (flow/antenna.tcl) repairs them, with a
# ratio margin of 30%, and with congestion allowed in the route of the nets
# that the diodes change: without it, the first round's incremental route
# stopped with GRT-0232 (runs r33 and r39).
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
estimate_parasitics -global_routing
