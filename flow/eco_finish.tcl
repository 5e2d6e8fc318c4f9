# Post-route ECO, last slew round of a level that names this file in
# RDN_ECO_FINISH_TCL (rdn_compact), between release 1.0's slew and hold rounds
#
# Release 1.0's slew round (flow/eco.tcl) leaves clock nets as they are, and
# puts the buffer that splits a slow data net at the nearest point of the
# macro channels, which the band between the macro rows is not one of. On the
# derivative (run r43) that left, after both of its passes, a data net in the
# band at 1.064 ns of slew at ss (a gate driving 400 um to the second pass's
# buffer in a channel), a clkbuf_16 whose write clock wire the router took
# 1.4 mm round through the north outer channel (0.59 ns), and three clock
# nets of the balancing and the root tree at 0.52 to 0.53 ns, one of them
# with 22 antenna diodes. This round reads sign-off's slow parasitics of the
# last pass and, on each data net with a pin over 90% of the 0.5 ns limit
# and each clock net over 96% of it:
# - a clock buffer smaller than the trunk's clkbuf_16 takes that size;
# - any other driver gets a buffer for the slow loads (clkbuf_16 on a clock
#   net, buf_8 on a data net): on a clock net with several slow loads at
#   their centre, so that the strong driver takes the long wire alone; on a
#   data net whose driver has a drive strength of 2 or less beside the
#   driver, whose own output is then the slow pin (the first trial on run
#   r43's database left such a gate at 0.62 ns with the buffer halfway);
#   otherwise halfway between the driver and the loads' centre. The point is
#   the nearest one outside the macros and their halos, in the band or a
#   channel (a point inside a macro was legalized far off in that trial).
#   The diodes nearer the loads than the driver follow the loads.
# Only the new and resized cells move, and only their nets are routed again.
# The level runs the round twice (RDN_ECO_PASS), each on a fresh extraction.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RDN_ECO_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(RDN_ROOT)/flow/constraints/rdn_func.sdc
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set spef $::env(RDN_SPEF_DIR)/ss_100C_1v60.spef
if {![file exists $spef]} {
  error "no sign-off parasitics at $spef"
}
read_spef $spef
source $::env(RDN_ROOT)/flow/eco_common.tcl
set pass $::env(RDN_ECO_PASS)

# Room for new cells: the channels of the revision B ECO and the band
# between the macro rows
set areas [allowed_areas $block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
lappend areas [list [$core xMin] $band_bottom [$core xMax] $band_top]
set margin [expr {10 * $dbu}]

# Data nets are held to 90% of the limit, as in release 1.0's slew round.
# A clock net is split only over 96%: a buffer added there delays the
# registers below it, and the later hold round changes no clock net, so its
# slew at sign-off is the one read here.
set limit 0.45
set clock_limit 0.48
set_max_transition $limit [current_design]
puts "ECO finish $pass start"
report_worst_slack -max -digits 3
report_check_types -max_slew -max_capacitance -violators

# Slow pins by net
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
  if {$iterm eq "NULL"} {
    error "slew report names pin $name, which is no instance pin"
  }
  set net [$iterm getNet]
  dict set slow_nets [$net getName] $net
}
puts "ECO finish: [dict size $slow_nets] nets with a pin over $limit ns"

proc center_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

remove_fillers
global_route -start_incremental
set changed_cells {}
set resized 0
set split 0
dict for {net_name net} $slow_nets {
  set driver ""
  set loads {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      lappend diodes $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    error "net $net_name has no driver or no load to split"
  }
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  set worst 0.0
  foreach iterm [concat [list $driver] $loads] {
    set worst [expr {max($worst, [get_property [sta::find_pin [$iterm getName]] slew_max])}]
  }
  if {$clock && $worst <= $clock_limit} {
    puts [format "ECO finish: clock net %s at %.3f ns left as it is" $net_name $worst]
    continue
  }
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]

  # A small clock buffer takes the trunk's size
  if {$clock && [regexp {^sky130_fd_sc_hd__clkbuf_(1|2|4|8)$} $driver_master]} {
    $driver_inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    lappend changed_cells [$driver_inst getName]
    incr resized
    puts "ECO finish: $net_name, driver [$driver_inst getName] $driver_master to clkbuf_16"
    continue
  }

  # The slow loads go behind one buffer halfway to their centre
  set slow {}
  foreach load $loads {
    if {[get_property [sta::find_pin [$load getName]] slew_max] > $limit} {
      lappend slow $load
    }
  }
  if {![llength $slow]} {
    set slow $loads
  }
  lassign [center_of $slow] x1 y1
  lassign [center_of [list $driver]] x0 y0
  if {$clock && [llength $slow] > 1} {
    set target [list $x1 $y1]
  } elseif {[regexp {_[012]$} $driver_master]} {
    set target [list $x0 $y0]
  } else {
    set target [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  lassign [nearest_point {*}$target $areas $margin] distance x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  incr split
  set name eco_finish${pass}_$split
  insert_buffer -buffer_cell [expr {$clock ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__buf_8"}] \
    -load_pins [lmap load $slow {sta::find_pin [$load getName]}] -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  set load_net [[lindex $slow 0] getNet]
  set buffer [[$load_net getFirstOutput] getInst]
  lappend changed_cells [$buffer getName]
  if {$clock} {
    $load_net setSigType CLOCK
  }
  set moved 0
  foreach iterm $diodes {
    lassign [[$iterm getInst] getLocation] dx dy
    if {abs($dx - $x1) + abs($dy - $y1) < abs($dx - $x0) + abs($dy - $y0)} {
      $iterm disconnect
      $iterm connect $load_net
      incr moved
    }
  }
  puts [format "ECO finish: %s split before %d of %d loads by %s at %.1f %.1f, %d diodes moved" \
    $net_name [llength $slow] [llength $loads] [$buffer getName] $x $y $moved]
}
puts "ECO finish: $resized drivers resized, $split nets split"

# Legalization of the new and resized cells alone
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
legalize $changed_cells
check_placement -verbose

# The changed cells' nets are routed again
set changed [dict create]
foreach name $changed_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
puts "ECO finish: [llength $changed_cells] cells changed, [dict size $changed] nets to route again"
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if {[dict size $changed]} {
  set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed $::env(OR_SEED) -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/5_eco_finish${pass}_drc.rpt]
  eco_detailed_route $block $route_args
  for {set repair 0} {$repair < 3 && [check_antennas]} {incr repair} {
    repair_antennas
    eco_detailed_route $block $route_args
  }
  if {[check_antennas]} {
    error "antenna violations remain after the ECO"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RDN_ECO_OUT)
