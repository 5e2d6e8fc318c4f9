# Post-route ECO on the sign-off parasitics
# The flow repairs against its own wire estimate until routing. Each round
# here reads the routed database with the parasitics that sign-off extracted
# from it, repairs, and routes again only the nets whose pins changed.
# Round "setup" repairs slew, capacitance and setup at the slow corner in
# functional mode. Round "hold" repairs hold at the fast corner with both
# test pins free, which covers shift too. One corner is loaded at a time,
# because with both loaded a generated clock's latency mixes them, which
# shows hold misses of 2 ns that sign-off does not see.

set round $::env(RDN_ECO_ROUND)
set pass $::env(RDN_ECO_PASS)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RDN_ECO_IN)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Constraints of the round
set ::clock_tree_built 1
if {$round eq "setup"} {
  read_sdc $::env(RDN_ROOT)/flow/constraints/rdn_func.sdc
} else {
  read_sdc $::env(RDN_ROOT)/flow/constraints/rdn_flow.sdc
}
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Sign-off parasitics of the corner
set spef $::env(RDN_SPEF_DIR)/[dict get {setup ss_100C_1v60 hold ff_n40C_1v95} $round].spef
if {![file exists $spef]} {
  error "no sign-off parasitics at $spef"
}
# In the first setup round the placement estimate goes first, so that the
# nets that the repairs make or change get estimated parasitics, where the
# SPEF alone leaves them bare (EST-0027). The SPEF then stands for every
# other net. On a database that an earlier round had changed, the resizer
# stopped on that mix (EST-0104), so later rounds read the SPEF alone.
if {$round eq "setup" && $pass == 1} {
  estimate_parasitics -placement
}
read_spef $spef

proc report_state {label} {
  puts "ECO $::round $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -violators
}

# Cells and places before the edits
proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}

proc unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::before $name] &&
    [dict get $::before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}

report_state "start"
remove_fillers
set ::before [snapshot]
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -start_incremental

# Repairs
# The margins are small, because these are the parasitics that sign-off
# judges.
if {$round eq "setup"} {
  # A new net's estimate is still below what routing gives it. In run r08 a
  # clkbuf_1 on a bare new net drove 171 fF once routed. The smallest
  # buffers sit this out, and a second round on the new extraction mends
  # what is left.
  set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
} else {
  repair_timing -hold -hold_margin 0.1 -verbose
}

# Legalize around the unchanged cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {400 40}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets whose pins changed
# A new, moved or resized cell changes its nets' pin shapes, so their wires
# are destroyed and routed again. Every other wire stays.
set changed [dict create]
set added 0
foreach inst [$block getInsts] {
  if {[unchanged $inst]} continue
  if {![dict exists $::before [$inst getName]]} {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
puts [format "ECO %s %s: %d cells added, %d nets to route again" $round $pass $added [dict size $changed]]
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Routing
if {[dict size $changed]} {
  set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed $::env(OR_SEED) -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/5_eco_${round}_${pass}_drc.rpt]
  detailed_route {*}$route_args

  # Antennas on the rerouted nets
  # No ratio margin here: with the flow's 30% the repair put diodes on the
  # macros' write pins again and pushed their slew over the limit.
  for {set repair 0} {$repair < 3 && [check_antennas]} {incr repair} {
    repair_antennas
    detailed_route {*}$route_args
  }
  if {[check_antennas]} {
    error "antenna violations remain after the ECO"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RDN_ECO_OUT)
