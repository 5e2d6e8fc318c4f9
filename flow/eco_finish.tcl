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
# - a clock net of two to four loads goes behind one clkbuf_16 at the
#   median of its pins' points, ahead of every load, or, where that point
#   is within 100 um of the driver (loads on both sides, no shared wire),
#   each group of loads behind a clkbuf_16 of its own;
# - on a larger clock net the slow loads are grouped within 300 um, and only the
#   group farthest from the driver goes behind a clkbuf_16, one group a
#   pass: at the group's centre when it has several loads, else halfway
#   between the driver and the load, so that the loads nearer the driver,
#   which needed no buffer, keep their clock arrival;
# - a data net's slow loads go behind one buf_8 for each group within
#   300 um: beside a driver of drive
#   strength 2 or less, whose own output is then the slow pin (the first
#   trial on run r43's database left such a gate at 0.62 ns with the buffer
#   halfway); at the middle of the routed path when the net has one load, so
#   that a wire taken round a macro is cut where it runs; otherwise halfway
#   between the driver and the loads' centre.
# Each point is moved to the nearest one outside the macros and their halos,
# in the band or a channel (a point inside a macro was legalized far off in
# the first trial), and the diodes nearer to a new buffer's loads than to the
# driver follow those loads.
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
# A clock net of two loads up to this many is split ahead of all of them. On
# run r54's databases the farthest-group rule below put one of the two
# loads of rdn's clock input net (the trunk feed, 900 um from the port
# buffer) behind a new buffer and left the other (the port registers' tree
# root), and 13 port registers came 0.603 ns before the register mean at ss
# (bound 0.5); on rdn_compact it delayed the reset synchronizer's clock and
# its path to a unit clock gate missed setup by 0.283 ns. Where the
# Steiner point is the driver itself, one buffer there cuts no wire: on run
# r55's derivative the reset synchronizer's clock net, 895 um west and
# 616 um east of its driver with 50 antenna diodes, kept 0.60 ns at ss
# behind two such buffers, and the synchronizer came 450 ps after the
# register mean (own bound 300; 143 ps before the round).
set shared_loads 4
set shared_reach [expr {100 * $dbu}]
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

# Groups of pins within a square box, greedy in the order given
proc load_groups {iterms box} {
  set groups {}
  foreach iterm $iterms {
    lassign [center_of [list $iterm]] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] x0 y0 x1 y1 members
      set nx0 [expr {min($x0, $x)}]
      set ny0 [expr {min($y0, $y)}]
      set nx1 [expr {max($x1, $x)}]
      set ny1 [expr {max($y1, $y)}]
      if {$nx1 - $nx0 <= $box && $ny1 - $ny0 <= $box} {
        lset groups $index [list $nx0 $ny0 $nx1 $ny1 [linsert $members end $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y $x $y [list $iterm]]
    }
  }
  return [lmap group $groups {lindex $group 4}]
}

# The middle of the route of a net with one load (besides diodes): the
# centre of the net's global-route guide that lies farthest from the nearer
# of its two ends. On a straight route that is about halfway; on a route
# round a macro it is the middle of the detour, where a buffer halfway on the
# straight line would stand off the wire (run r43's last slew database: a
# buffer at the band's edge still left 0.55 ns on a wire through the channel
# beside the macro, and one at the middle of the route left none).
proc route_middle {net x0 y0 x1 y1} {
  set best [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  set best_distance [expr {min(abs([lindex $best 0] - $x0) + abs([lindex $best 1] - $y0), \
    abs([lindex $best 0] - $x1) + abs([lindex $best 1] - $y1))}]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {min(abs($x - $x0) + abs($y - $y0), abs($x - $x1) + abs($y - $y1))}]
    if {$distance > $best_distance} {
      set best [list $x $y]
      set best_distance $distance
    }
  }
  return $best
}

# The point whose x and y are the medians of the pins' own: the Steiner
# point of a net of three pins, and near the trunk's middle for a few more
proc median_point {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [center_of [list $iterm]] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [expr {([llength $iterms] - 1) / 2}]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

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

# Port and capture registers against the clock mean
# In the second pass a register on a port path that the tree clocks more
# than 250 ps after its clock's mean at ss, or a register capturing a
# macro's read data more than 450 ps after that macro's clk1, is moved to
# new clock buffers fed from an earlier stage of its own clock path. The
# stage is the one whose arrival plus the buffers' delay lands nearest the
# mean (or clk1), so only the moved registers change. The own clock check
# holds these registers to 300 and 500 ps. A tap balanced late in a unit of
# the band left a scan output register 345 ps after the mean at ss (run
# r51).
proc clock_latency {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict size $found]} {
    return ""
  }
  set corners [lindex [dict values $found] 0]
  return [lindex [dict values $corners] 0]
}

proc register_clock_pin {cell} {
  set pins [get_pins -of_objects $cell -filter "is_clock==1"]
  if {[llength $pins] != 1} {
    return ""
  }
  return [lindex $pins 0]
}

# Driver output pins of a clock pin's path, nearest first, up to the
# first clock gate or the port
proc clock_stages {iterm} {
  set stages {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match *clkbuf* [[$inst getMaster] getName]]} break
    lappend stages $driver
    set input [$inst findITerm A]
    set net [$input getNet]
  }
  return $stages
}

set port_skew 250e-12
set capture_skew 450e-12
set buffer_delay 550e-12
set moves {}
if {$pass == 2} {
  set means {}
  foreach clock_name {clk axil_clk} {
    lassign [::clock_arrival::measure $clock_name] name pins corner_means
    dict set means $clock_name [lindex [dict values $corner_means] 0]
  }
  set late {}

  # Registers on port paths
  foreach port [get_ports *] {
    set port_name [get_full_name $port]
    if {$port_name in {clk test_mode scan_en}} continue
    # get_fanin stops this session with a fault, so an output's register
    # is taken from its worst path instead.
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -flat -only_cells -endpoints_only -trace_arcs enabled]
    } else {
      set cells {}
      foreach path [find_timing_paths -to $port -path_delay max -group_path_count 1] {
        set start [get_property $path startpoint]
        if {[get_property $start is_port]} continue
        lappend cells [get_cells -of_objects $start]
      }
    }
    foreach cell $cells {
      if {[get_full_name $cell] eq "" || [string match *dlclkp* [get_property $cell ref_name]]} continue
      set clock_pin [register_clock_pin $cell]
      if {$clock_pin eq ""} continue
      set clocks [get_property $clock_pin clocks]
      if {[llength $clocks] != 1} continue
      set clock_name [get_name [lindex $clocks 0]]
      if {![dict exists $means $clock_name]} continue
      set latency [clock_latency $clock_pin]
      if {$latency eq ""} continue
      set target [dict get $means $clock_name]
      if {$latency - $target > $port_skew} {
        dict set late [get_full_name $cell] [list $clock_pin $latency $target "port $port_name"]
      }
    }
  }

  # Registers capturing a macro's read data
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clk1 [sta::find_pin [$inst getName]/clk1]
    if {$clk1 eq "NULL"} continue
    set clk1_latency [clock_latency $clk1]
    if {$clk1_latency eq ""} continue
    foreach cell [get_fanout -from [get_pins [$inst getName]/dout1*] -flat -only_cells -endpoints_only -trace_arcs enabled] {
      set clock_pin [register_clock_pin $cell]
      if {$clock_pin eq ""} continue
      set latency [clock_latency $clock_pin]
      if {$latency eq ""} continue
      if {$latency - $clk1_latency > $capture_skew} {
        dict set late [get_full_name $cell] [list $clock_pin $latency $clk1_latency "clk1 of [$inst getName]"]
      }
    }
  }
  puts "ECO finish: [dict size $late] registers clocked late against their reference"

  # Each late register gets its own buffer from an earlier stage. Paths
  # into it lose the time it moves, so it moves only where its setup slack
  # keeps 0.1 ns of that.
  dict for {name item} $late {
    lassign $item clock_pin latency target reference
    set iterm [sta::sta_to_db_pin $clock_pin]
    set best ""
    set best_error 0
    foreach stage [lrange [clock_stages $iterm] 1 end] {
      set arrival [clock_latency [sta::find_pin [$stage getName]]]
      if {$arrival eq ""} continue
      set error [expr {abs($arrival + $buffer_delay - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $stage
        set best_error $error
        set best_arrival $arrival
      }
    }
    if {$best eq ""} {
      puts "ECO finish: $name ($reference) has no earlier clock stage, left as it is"
      continue
    }
    set gain [expr {$latency - $best_arrival - $buffer_delay}]
    set slack 1.0
    foreach data_pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
      if {[get_property $data_pin is_clock]} continue
      set pin_slack [get_property $data_pin slack_max]
      if {$pin_slack ne "" && $pin_slack ne "INF"} {
        set slack [expr {min($slack, $pin_slack)}]
      }
    }
    if {$gain <= 0 || $slack < $gain + 0.1e-9} {
      puts [format "ECO finish: %s (%s) at %+.0f ps, gain %.0f ps, setup slack %.0f ps, left as it is" \
        $name $reference [expr {($latency - $target) * 1e12}] [expr {$gain * 1e12}] [expr {$slack * 1e12}]]
      continue
    }
    lappend moves [list $iterm $best [format "%s (%s) at %+.0f ps moved to a new buffer from %s (%.3f ns), about %.0f ps earlier" \
      $name $reference [expr {($latency - $target) * 1e12}] [$best getName] [expr {$best_arrival * 1e9}] [expr {$gain * 1e12}]]]
  }
}

remove_fillers
global_route -start_incremental
set changed_cells {}
set resized 0
set split 0

# Registers that revision B reads from the band
# Revision B's ECO may add cells only in the macro channels, so a revision
# A register that its cone reads gets a branch from the band to the nearest
# channel point. On run r52's database the branch of about 205 um gave the
# sdfxtp_2 of u_unpack/line_row[4] 0.545 ns of slew at ss (ECO trial, limit
# 0.5), and the same parasitics with sdfxtp_4 gave 0.323 ns. A level names
# such registers in RDN_REVB_SOURCE_REGISTERS (glob patterns of instance
# names), and the first pass gives each the drive-4 flop of its kind.
if {$pass == 1 && [info exists ::env(RDN_REVB_SOURCE_REGISTERS)]} {
  foreach pattern $::env(RDN_REVB_SOURCE_REGISTERS) {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      incr found
      set master [[$inst getMaster] getName]
      if {![regexp {^(sky130_fd_sc_hd__s?dfxtp)_([0-9]+)$} $master -> family drive]} {
        error "$pattern matches [$inst getName], a $master, which is no flop of the dfxtp kind"
      }
      if {$drive >= 4} continue
      $inst swapMaster [[ord::get_db] findMaster ${family}_4]
      lappend changed_cells [$inst getName]
      incr resized
      puts "ECO finish: revision B source [$inst getName] $master to ${family}_4"
    }
    if {!$found} {
      error "no instance matches revision B source pattern $pattern"
    }
  }
}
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

  # The slow loads go behind one buffer, or on a clock net one for each
  # group of slow loads within 300 um
  set slow {}
  foreach load $loads {
    if {[get_property [sta::find_pin [$load getName]] slew_max] > $limit} {
      lappend slow $load
    }
  }
  if {![llength $slow]} {
    set slow $loads
  }
  lassign [center_of [list $driver]] x0 y0
  set shared 0
  set median {}
  if {$clock && [llength $loads] >= 2 && [llength $loads] <= $shared_loads} {
    set median [median_point [concat [list $driver] $loads]]
  }
  if {[llength $median] && abs([lindex $median 0] - $x0) + abs([lindex $median 1] - $y0) > $shared_reach} {
    # Every load of a net of the tree's upper stages goes behind one buffer
    # at the net's Steiner point, so that everything below keeps its place
    # against the rest of the tree.
    set groups [list $loads]
    set shared 1
  } elseif {[llength $median]} {
    # The loads lie on both sides of the driver, so the branches share no
    # wire: each group of loads gets its own buffer.
    set groups [load_groups $loads [expr {300 * $dbu}]]
  } elseif {$clock} {
    # Only the group farthest from the driver goes behind a buffer: in run
    # r44 two passes put every load of a root net behind a new buffer each,
    # and the reset synchronizer came 441 ps after the register mean at ss
    # (bound 300).
    set groups [load_groups $slow [expr {300 * $dbu}]]
    if {[llength $groups] > 1} {
      set ranked {}
      foreach group $groups {
        lassign [center_of $group] gx gy
        lappend ranked [list [expr {abs($gx - $x0) + abs($gy - $y0)}] $group]
      }
      set groups [list [lindex [lsort -real -index 0 -decreasing $ranked] 0 1]]
    }
  } else {
    # A data net's slow loads go behind one buffer for each group within
    # 300 um. On run r55's derivative the scan enable branch of eight
    # clock-gate and flop SCE pins, spread over the band, went behind one
    # buf_8 in each pass and still read 0.57 ns at ss.
    set groups [load_groups $slow [expr {300 * $dbu}]]
  }
  set targets {}
  foreach group $groups {
    lassign [center_of $group] x1 y1
    if {$shared} {
      set target [median_point [concat [list $driver] $group]]
    } elseif {$clock && [llength $group] > 1} {
      set target [list $x1 $y1]
    } elseif {!$clock && [regexp {_[012]$} $driver_master]} {
      set target [list $x0 $y0]
    } elseif {!$clock && [llength $loads] == 1} {
      set target [route_middle $net $x0 $y0 $x1 $y1]
    } else {
      set target [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    lappend targets [list $group $x1 $y1 $target]
  }
  set load_nets {}
  foreach item $targets {
    lassign $item group x1 y1 target
    lassign [nearest_point {*}$target $areas $margin] distance x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    incr split
    set name eco_finish${pass}_$split
    insert_buffer -buffer_cell [expr {$clock ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__buf_8"}] \
      -load_pins [lmap load $group {sta::find_pin [$load getName]}] -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    set load_net [[lindex $group 0] getNet]
    set buffer [[$load_net getFirstOutput] getInst]
    lappend changed_cells [$buffer getName]
    if {$clock} {
      $load_net setSigType CLOCK
    }
    lappend load_nets [list $load_net $x1 $y1]
    puts [format "ECO finish: %s split before %d of %d loads by %s at %.1f %.1f" \
      $net_name [llength $group] [llength $loads] [$buffer getName] $x $y]
  }

  # Each diode goes with the nearest group of slow loads that is nearer to
  # it than the driver
  set moved 0
  foreach iterm $diodes {
    lassign [[$iterm getInst] getLocation] dx dy
    set best [expr {abs($dx - $x0) + abs($dy - $y0)}]
    set best_net ""
    foreach item $load_nets {
      lassign $item load_net x1 y1
      set distance [expr {abs($dx - $x1) + abs($dy - $y1)}]
      if {$distance < $best} {
        set best $distance
        set best_net $load_net
      }
    }
    if {$best_net ne ""} {
      $iterm disconnect
      $iterm connect $best_net
      incr moved
    }
  }
  puts "ECO finish: $net_name, $moved of [llength $diodes] diodes moved with the loads"
}
puts "ECO finish: $resized drivers resized, $split nets split"

# The late registers' new buffers, a pair for each stage that they are fed
# from: a clkbuf_16 beside that stage's driver, so that the stage sees one
# more input pin and no more wire, and a clkbuf_8 at the registers' centre
# for their clock-pin slew. A single buffer beside the registers put the
# wire on the stage, and the extra load made every register behind a
# tap-chain stage later (up to +594 ps at ss), and a single one beside the
# stage left 170 ps of slew at tt on the registers' pins (trials on run
# r51's database).
set moved_nets {}
set moved_registers 0
set by_stage {}
foreach move $moves {
  lassign $move iterm best message
  dict lappend by_stage [$best getName] $move
}
set buffers 0
proc new_clock_buffer {master name input x y} {
  global block changed_cells
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend changed_cells $name
  return $net
}
dict for {stage_name group} $by_stage {
  incr buffers
  set best [lindex $group 0 1]
  lassign [[$best getInst] getLocation] x y
  set wire_net [new_clock_buffer sky130_fd_sc_hd__clkbuf_16 eco_clock_${buffers}_feed [$best getNet] $x $y]
  lassign [center_of [lmap move $group {lindex $move 0}]] x y
  set leaf_net [new_clock_buffer sky130_fd_sc_hd__clkbuf_8 eco_clock_${buffers}_leaf $wire_net $x $y]
  foreach move $group {
    lassign $move iterm best message
    lappend moved_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $leaf_net
    incr moved_registers
    puts "ECO finish: $message, eco_clock_$buffers"
  }
}
puts "ECO finish: $moved_registers registers given an earlier clock by $buffers buffers"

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
foreach net $moved_nets {
  dict set changed [$net getName] $net
}
foreach net [unwired_nets $block] {
  if {![dict exists $changed [$net getName]]} {
    dict set changed [$net getName] $net
    puts "ECO finish: [$net getName] has no wire and is routed again"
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
