# Post-route ECO on the sign-off parasitics
# The flow repairs against its own wire estimate until routing. Each round
# here reads the routed database with the parasitics that sign-off extracted
# from it, repairs, and routes again only the nets whose pins changed.
# Round "setup" repairs slew, capacitance and setup at the slow corner in
# functional mode. Round "slew" splits the nets that setup's repairs left
# over the slew limit. Round "hold" repairs hold at the fast corner with both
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
if {$round in {setup slew}} {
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
set spef $::env(RDN_SPEF_DIR)/[dict get {setup ss_100C_1v60 slew ss_100C_1v60 hold ff_n40C_1v95} $round].spef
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

source $::env(RDN_ROOT)/flow/eco_common.tcl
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
} elseif {$round eq "slew"} {
  # repair_design buffers on Steiner estimates, so it leaves the nets that
  # the router took round the macros, and the antenna diodes that pile up
  # beside a macro pin (56 on one address net in run r10). The slow loads
  # of such a net go behind a buffer halfway between the driver and their
  # centre, and a single macro pin gets a second buffer beside it. The
  # diodes nearer the slow loads than the driver go with them. They are
  # moved rather than removed, because
  # repair_antennas numbers its diodes by count and crashed (signal 11 in
  # setDiodeLoc) on a name that was still taken.
  set areas [allowed_areas $block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {10 * $dbu}]
  set buffer_cell sky130_fd_sc_hd__buf_8
  set_max_transition 0.45 [current_design]
  with_output_to_variable slew_report {report_check_types -max_slew -violators}
  set slow_nets [dict create]
  foreach line [split $slew_report \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> name]} {
      error "slew report line not read: $line"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "slew report names pin $name, which the block lacks"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    set net [$iterm getNet]
    dict set slow_nets [$net getName] $name 1
  }

  set split 0
  dict for {net_name names} $slow_nets {
    set net [$block findNet $net_name]
    set driver ""
    set loads 0
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        lappend diodes $iterm
      } else {
        incr loads
      }
    }
    if {[$net getSigType] eq "CLOCK" || $driver eq ""} {
      puts "ECO slew: net $net_name left as it is ([$net getSigType], $loads loads)"
      continue
    }

    # The slow loads go behind one buffer halfway to their centre
    set slow [lmap name [dict keys $names] {sta::sta_to_db_pin [sta::find_pin $name]}]
    set x1 0
    set y1 0
    foreach load $slow {
      set box [$load getBBox]
      set x1 [expr {$x1 + ([$box xMin] + [$box xMax]) / 2}]
      set y1 [expr {$y1 + ([$box yMin] + [$box yMax]) / 2}]
    }
    set x1 [expr {$x1 / [llength $slow]}]
    set y1 [expr {$y1 / [llength $slow]}]
    lassign [[$driver getInst] getLocation] x0 y0
    set point [nearest_point [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $areas $margin]
    incr split
    insert_buffer -buffer_cell $buffer_cell -load_pins [lmap load $slow {sta::find_pin [$load getName]}] \
      -location [list [expr {[lindex $point 1] / double($dbu)}] [expr {[lindex $point 2] / double($dbu)}]] \
      -buffer_name eco_slew${pass}_${split} -net_name eco_slew${pass}_net_${split}
    set load [lindex $slow 0]
    if {[llength $slow] == 1 && [[[$load getInst] getMaster] isBlock]} {
      set point [nearest_point $x1 $y1 $areas $margin]
      insert_buffer -buffer_cell $buffer_cell -load_pins [sta::find_pin [$load getName]] \
        -location [list [expr {[lindex $point 1] / double($dbu)}] [expr {[lindex $point 2] / double($dbu)}]] \
        -buffer_name eco_slew${pass}_${split}_pin -net_name eco_slew${pass}_net_${split}_pin
    }

    # Diodes nearer the slow loads than the driver follow them
    set moved 0
    foreach iterm $diodes {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $x1) + abs($y - $y1) < abs($x - $x0) + abs($y - $y0)} {
        set load_net [[lindex $slow 0] getNet]
        $iterm disconnect
        $iterm connect $load_net
        incr moved
      }
    }
    puts "ECO slew: net $net_name split before [llength $slow] of $loads loads, $moved diodes moved"
  }
  puts "ECO slew: $split nets split"

  # Macro clock pins
  # A macro's clk0 pin lies at its far corner, about 400 um from the bank's
  # leaf buffer in the channel, which gave up to 380 ps of slew at ss and
  # 242 ps at tt. The leaf buffer that drives the pin alone moves to the
  # channel beside it, so the long wire goes to its input. A buffer added
  # there instead (run r13) made bank 2's clk0 506 ps later than the
  # register mean at ss, against the 500 ps that the macros' ports allow.
  # Where the driver is no such leaf, a clkbuf_16 is added beside the pin
  # and takes over its diodes (a clkbuf_8 left bank 0's clk0 at 206 ps at
  # tt behind 66 diodes). The
  # bound of 0.2 ns at ss is the 150 ps at tt scaled by the ratio of the two
  # corners on these nets.
  set clock_buffers 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set pin [sta::find_pin [$iterm getName]]
      set slew [get_property $pin slew_max]
      if {$slew <= 0.2} continue
      set driver [lindex [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? [[$other getInst] getName] : [continue]}}] 0]
      if {[string match *eco_clock* $driver]} {
        puts [format "ECO slew: clock pin %s at %.3f ns already has its buffer" [$iterm getName] $slew]
        continue
      }
      set diodes {}
      set loads 0
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
          lappend diodes $other
        } elseif {[$other isInputSignal]} {
          incr loads
        }
      }
      if {$loads != 1} {
        puts "ECO slew: clock net [$net getName] left as it is ($loads loads)"
        continue
      }
      set box [$iterm getBBox]
      set point [nearest_point [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $areas $margin]
      set leaf [$block findInst $driver]
      if {[string match *clkbuf* [[$leaf getMaster] getName]]} {
        lassign [$leaf getLocation] x y
        if {abs($x - [lindex $point 1]) + abs($y - [lindex $point 2]) < 50 * $dbu} {
          puts [format "ECO slew: clock pin %s at %.3f ns already has its leaf beside it" [$iterm getName] $slew]
          continue
        }
        $leaf setLocation [lindex $point 1] [lindex $point 2]
        incr clock_buffers
        puts [format "ECO slew: clock pin %s at %.3f ns, leaf %s moved beside it" [$iterm getName] $slew $driver]
        continue
      }
      incr clock_buffers
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $pin \
        -location [list [expr {[lindex $point 1] / double($dbu)}] [expr {[lindex $point 2] / double($dbu)}]] \
        -buffer_name eco_clock${pass}_${clock_buffers} -net_name eco_clock${pass}_net_${clock_buffers}
      set pin_net [$iterm getNet]
      $pin_net setSigType CLOCK
      foreach other $diodes {
        $other disconnect
        $other connect $pin_net
      }
      puts [format "ECO slew: clock pin %s at %.3f ns gets a buffer, %d diodes moved" [$iterm getName] $slew [llength $diodes]]
    }
  }
  puts "ECO slew: $clock_buffers macro clock pins given a near driver"

  # Macro outputs over capacitance
  # The router reaches a dout1 pin through the crowded met3 along the
  # macro's edge. In run r12 it took bank 9's dout1[24] 270 um round to a
  # buffer 35 um away, 49.6 fF against the macro's 27.56 fF. A buffer
  # 10 um out from the pin's edge of the macro takes over the net's loads,
  # so that the pin reaches it straight across the edge. The macro channels
  # of the revision B ECO are no guide here, because the band between the
  # macro rows is not one of them, and a buffer put in the nearest channel
  # landed 250 um from the pin. The bound is 90% of the macro's Liberty
  # limit.
  set output_buffers 0
  set_max_capacitance [expr {0.9 * 0.02756}] [current_design]
  with_output_to_variable capacitance_report {report_check_types -max_capacitance -violators -digits 4}
  foreach line [split $capacitance_report \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> name capacitance]} {
      error "capacitance report line not read: $line"
    }
    if {![string match */u_macro/* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "capacitance report names pin $name, which the block lacks"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro [[$iterm getInst] getBBox]
    set distances [dict create \
      west [expr {$x - [$macro xMin]}] east [expr {[$macro xMax] - $x}] \
      south [expr {$y - [$macro yMin]}] north [expr {[$macro yMax] - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    switch $edge {
      west {set x [expr {[$macro xMin] - $margin}]}
      east {set x [expr {[$macro xMax] + $margin}]}
      south {set y [expr {[$macro yMin] - $margin}]}
      north {set y [expr {[$macro yMax] + $margin}]}
    }
    incr output_buffers
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets -of_objects $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_output${pass}_${output_buffers} -net_name eco_output${pass}_net_${output_buffers}
    puts [format "ECO slew: macro output %s at %.1f fF gets a buffer" $name [expr {$capacitance * 1000}]]
  }
  puts "ECO slew: $output_buffers macro outputs buffered"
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
# Nets that the repair left without a wire, changed cells or not
set unwired 0
foreach net [unwired_nets $block] {
  if {![dict exists $changed [$net getName]]} {
    dict set changed [$net getName] $net
    incr unwired
    puts "ECO $round $pass: [$net getName] has no wire and is routed again"
  }
}
puts [format "ECO %s %s: %d cells added, %d nets to route again, %d of them without a wire" \
  $round $pass $added [dict size $changed] $unwired]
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
