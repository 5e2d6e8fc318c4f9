# Clock trunk for the line-buffer macros, ahead of release 1.0's tree repair

proc trunk_setting {name default} {
  set variable RDN_TRUNK_$name
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $default
}

# Values that depend on the outline have no default: each level's settings
# give them (release 1.1's values in the derivative's).
proc trunk_required {name} {
  set value [trunk_setting $name {}]
  if {$value eq ""} {
    error "clock trunk: RDN_TRUNK_$name is not set in the level's settings"
  }
  return $value
}

set ::trunk_cell [trunk_setting CELL sky130_fd_sc_hd__clkbuf_16]
set ::trunk_delay_cell [trunk_setting DELAY_CELL sky130_fd_sc_hd__clkbuf_4]
set ::trunk_margin [trunk_setting MARGIN 0.0]
set ::trunk_tolerance [trunk_setting TOLERANCE 0.15]
set rebuilt_gates [trunk_setting REBUILD all]
set ::leaf_size [trunk_setting LEAF_SIZE 16]
set ::leaf_box [trunk_setting LEAF_BOX 100.0]
set ::tap_size [trunk_setting TAP_SIZE 12]
set ::tap_box [trunk_required TAP_BOX]
set ::branch_size [trunk_setting BRANCH_SIZE 6]
set ::branch_box [trunk_required BRANCH_BOX]
set ::pin_reach [trunk_required PIN_REACH]
set ::column_reach [trunk_required COLUMN_REACH]
set ::trunk_reach [trunk_required REACH]
set ::tap_balance [trunk_required TAP_BALANCE]
set ::repeat_groups [trunk_required REPEAT_GROUPS]
set ::trunk_clone [trunk_required CLONE]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {um} {
  return [expr {int(round($um * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

proc is_clock_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__clk(buf|inv)_} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]]
}

proc trunk_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::trunk_cell]
  if {$master eq "NULL"} {
    error "no cell $::trunk_cell"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

# Sinks below a net through clock buffers, and the buffers on the way
proc buffered_sinks {net} {
  set sinks {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst]} {
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [buffered_sinks [$output getNet]] more_sinks more_buffers
          lappend sinks {*}$more_sinks
          lappend buffers {*}$more_buffers
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return [list $sinks $buffers]
}

# A clock buffer left without loads goes, and so does its input net when
# that was its only load.
proc prune_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
    return
  }
  set inst [$driver getInst]
  set input_net [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input_net ne "NULL"} {
    prune_net $input_net
  }
}

proc move_pin {iterm net} {
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if {$old_net ne "NULL"} {
    prune_net $old_net
  }
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Clusters of at most size items within a square box, greedy from the west.
# Each item is a list of an object and its x and y.
proc clusters {items size box} {
  set result {}
  foreach item [lsort -real -index 1 $items] {
    lassign $item object x y
    set placed 0
    for {set index 0} {$index < [llength $result]} {incr index} {
      lassign [lindex $result $index] x0 y0 x1 y1 members
      set nx0 [expr {min($x0, $x)}]
      set ny0 [expr {min($y0, $y)}]
      set nx1 [expr {max($x1, $x)}]
      set ny1 [expr {max($y1, $y)}]
      if {[llength $members] < $size && $nx1 - $nx0 <= $box && $ny1 - $ny0 <= $box} {
        lset result $index [list $nx0 $ny0 $nx1 $ny1 [linsert $members end $item]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend result [list $x $y $x $y [list $item]]
    }
  }
  return [lmap cluster $result {lindex $cluster 4}]
}

proc center {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# One level of buffers, each driving a cluster of the given inputs. Returns
# the new buffers' input pins as items.
proc buffer_level {prefix master items size box} {
  set block [ord::get_db_block]
  set inputs {}
  set index 0
  foreach cluster [clusters $items $size $box] {
    lassign [center $cluster] x y
    set name ${prefix}_$index
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm X] connect $net
    foreach item $cluster {
      [lindex $item 0] connect $net
    }
    lappend inputs [list [$inst findITerm A] $x $y]
    incr index
  }
  return $inputs
}

proc is_inverter {inst} {
  return [string match sky130_fd_sc_hd__clkinv_* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Unit trees
# The tree builder gave the detail and line-buffer registers five levels of
# buffers below their gates. Each unit's tree is rebuilt with three: leaf
# clusters within the leaf rule of the balancing, taps over the leaves, and
# branch buffers at the gate. Clock inverters of falling-edge registers stay
# with their loads and hang on the taps, beside the leaf buffers.
proc rebuild_tree {gate prefix} {
  set block [ord::get_db_block]
  set gated [[$gate findITerm GCLK] getNet]
  set registers {}
  set inverters {}
  set buffers {}
  set pending [list $gated]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match trunk_* [$inst getName]]} continue
      if {[output_net $inst] eq "NULL" && ![$iterm isClocked]} {
        # a dummy load of the tree builder
        lappend buffers $inst
      } elseif {[is_inverter $inst]} {
        lappend inverters $iterm
      } elseif {[is_clock_buffer $inst]} {
        lappend buffers $inst
        lappend pending [output_net $inst]
      } elseif {[$iterm isClocked] && ![is_clock_gate $inst] && ![[$inst getMaster] isBlock]} {
        lappend registers $iterm
      } else {
        error "unexpected sink [$iterm getName] below [$gate getName]"
      }
    }
  }
  foreach iterm [concat $registers $inverters] {
    $iterm disconnect
  }
  foreach inst $buffers {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && $net ne $gated} {
      odb::dbNet_destroy $net
    }
  }
  set items [lmap iterm $registers {list $iterm {*}[pin_xy $iterm]}]
  set leaves [buffer_level ${prefix}_leaf sky130_fd_sc_hd__clkbuf_8 $items $::leaf_size $::leaf_box]
  lappend leaves {*}[lmap iterm $inverters {list $iterm {*}[pin_xy $iterm]}]
  set taps [buffer_level ${prefix}_tap $::trunk_cell $leaves $::tap_size $::tap_box]
  lassign [pin_xy [$gate findITerm GCLK]] gate_x gate_y
  set branches [buffer_level ${prefix}_branch $::trunk_cell $taps $::branch_size $::branch_box]
  foreach branch $branches {
    set inst [[lindex $branch 0] getInst]
    $inst setLocation [to_dbu $gate_x] [to_dbu $gate_y]
    [lindex $branch 0] connect $gated
  }
  set ::tree_branches([$gate getName]) [lmap branch $branches {lindex $branch 0}]
  puts [format "clock trunk: %s tree rebuilt, %d registers, %d inverters, %d leaves, %d taps, %d branches, %d old buffers" \
    [$gate getName] [llength $registers] [llength $inverters] [expr {[llength $leaves] - [llength $inverters]}] \
    [llength $taps] [llength $branches] [llength $buffers]]
}

# Band
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set band_bottom [$die yMin]
set band_top [$die yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] < $die_middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set band_middle [expr {($band_bottom + $band_top) / 2.0 / $dbu}]

# Bank gates by column
set columns [dict create]
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set macro_pins {}
  foreach sink [lindex [buffered_sinks $gated] 0] {
    if {[[[$sink getInst] getMaster] isBlock]} {
      lappend macro_pins $sink
    }
  }
  if {![llength $macro_pins]} continue
  lassign [$inst getLocation] x y
  dict lappend columns [expr {int(round($x / $dbu / 100.0))}] $inst
}
if {![dict size $columns]} {
  error "no bank clock gates"
}

# Unit gates at the clock input
# Every unit gate goes to the middle of the band below the clk pin, on a net
# of its own from a buffer beside them, so the gates skip the root tree's
# two levels. The bank gates stay at their macros.
set bterm [$block findBTerm clk]
set pin_box [$bterm getBBox]
set gate_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set gate_y $band_middle
lassign [trunk_setting GATE_XY [list $gate_x $gate_y]] gate_x gate_y
puts [format "clock trunk: band %.1f to %.1f um, gates at %.1f %.1f" \
  [expr {$band_bottom / double($dbu)}] [expr {$band_top / double($dbu)}] $gate_x $gate_y]

# A gate named in RDN_TRUNK_KEEP stays where placement put it, on the root
# tree. The unpacker's gate is kept by the pixel pins, where its enable
# arrives.
set feed_net [trunk_buffer trunk_feed $gate_x [expr {$gate_y + 5.0}] [$bterm getNet]]
set bank_gates [concat {*}[dict values $columns]]
set kept_gates [trunk_setting KEEP {}]
set unit_gates {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst] && $inst ni $bank_gates} {
    lappend unit_gates $inst
  }
}
foreach name $kept_gates {
  if {[$block findInst $name] eq "NULL"} {
    error "no clock gate $name to keep"
  }
}
foreach gate $unit_gates {
  if {[$gate getName] in $kept_gates} continue
  move_pin [$gate findITerm CLK] $feed_net
  $gate setLocation [to_dbu $gate_x] [to_dbu $gate_y]
  $gate setPlacementStatus PLACED
}

# Line-buffer gate
# With the line-buffer gate below the clk pin, 1,120 um from the west bank
# gates and 1,820 um from the east ones, the east column came 0.5 ns after
# the west one through one more repeater, and banks 8 and 9 reached 716 and
# 877 ps after the register mean at ss (run r43; bound 500). The gate, and
# with it the column buffers and the line-buffer registers' branches, goes
# to the middle of the bank gates' span, so that the outer columns lie
# equally far from it.
set bank_xs [lmap bank [concat {*}[dict values $columns]] {lindex [pin_xy [$bank findITerm CLK]] 0}]
set line_x [expr {([tcl::mathfunc::min {*}$bank_xs] + [tcl::mathfunc::max {*}$bank_xs]) / 2.0}]
set line_y $gate_y
lassign [trunk_setting LINE_XY [list $line_x $line_y]] line_x line_y
set line_gate [$block findInst u_linebuf_gate/u_cell]
if {$line_gate eq "NULL" || [$line_gate getName] in $kept_gates} {
  error "no line-buffer gate u_linebuf_gate/u_cell to place"
}
$line_gate setLocation [to_dbu $line_x] [to_dbu $line_y]
puts [format "clock trunk: line-buffer gate at %.1f %.1f, bank gates from %.1f to %.1f um" \
  $line_x $line_y [tcl::mathfunc::min {*}$bank_xs] [tcl::mathfunc::max {*}$bank_xs]]

# Bank branches
# One buffer beside the line-buffer gate for each macro column drives the
# column's two bank gates.
set gated_net [[$line_gate findITerm GCLK] getNet]
set branch_inputs {}
foreach key [lsort -integer [dict keys $columns]] {
  set branch_net [trunk_buffer trunk_column_$key $line_x [expr {$line_y - 5.0}] $gated_net]
  lappend branch_inputs [[$block findInst trunk_column_$key] findITerm A]
  foreach bank [dict get $columns $key] {
    move_pin [$bank findITerm CLK] $branch_net
  }
}

# Macro clock pins
# The tree builder put two levels of buffers between each bank gate and its
# two macro pins. Each pin gets two instead: one beside the bank gate, and
# one beside the pin, just outside the macro edge nearest to it.
# Run r41 put the buffer of the write clock pin (at the macro's far corner,
# 0.7 mm from the gate) on the macro's edge to the band, which left the pin
# 0.21 to 0.26 ns of slew at ss on sign-off's extraction, over the
# post-route ECO's 0.2 ns bound; the ECO then moved that buffer beside the
# pin and left the bank gate driving the whole way (0.60 to 0.66 ns). In run
# r43, with a second buffer beside the write clock pin, the read clock pins
# of banks 5 and 9, 390 um from their gates, kept a single buffer at the
# gate; the ECO moved it beside the pin, and the gate drove 700 um of wire
# to two buffers (0.62 and 0.65 ns). With both buffers of every pin in
# place, the gate drives two inputs beside it, the ECO finds each pin's
# driver beside it, and every macro pin sits two buffers behind its gate.
proc beside_pin {sink} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [pin_xy $sink] x y
  set box [[$sink getInst] getBBox]
  set gap 5.0
  set distances [dict create \
    west [expr {$x - [$box xMin] / double($dbu)}] east [expr {[$box xMax] / double($dbu) - $x}] \
    south [expr {$y - [$box yMin] / double($dbu)}] north [expr {[$box yMax] / double($dbu) - $y}]]
  switch [lindex [lsort -stride 2 -index 1 -real $distances] 0] {
    west {set x [expr {[$box xMin] / double($dbu) - $gap}]}
    east {set x [expr {[$box xMax] / double($dbu) + $gap}]}
    south {set y [expr {[$box yMin] / double($dbu) - $gap}]}
    north {set y [expr {[$box yMax] / double($dbu) + $gap}]}
  }
  return [list $x $y]
}
set index 0
foreach bank $bank_gates {
  set gated [[$bank findITerm GCLK] getNet]
  lassign [buffered_sinks $gated] sinks buffers
  foreach buffer $buffers {
    if {[is_inverter $buffer]} {
      error "clock inverter [$buffer getName] below [$bank getName]"
    }
  }
  foreach sink $sinks {
    $sink disconnect
  }
  foreach buffer $buffers {
    set net [output_net $buffer]
    odb::dbInst_destroy $buffer
    if {$net ne "NULL" && $net ne $gated} {
      odb::dbNet_destroy $net
    }
  }
  lassign [pin_xy [$bank findITerm GCLK]] gate_pin_x gate_pin_y
  foreach sink $sinks {
    if {![[[$sink getInst] getMaster] isBlock]} {
      error "unexpected sink [$sink getName] below [$bank getName]"
    }
    set gate_net [trunk_buffer trunk_bank_$index $gate_pin_x $gate_pin_y $gated]
    set pin_net [trunk_buffer trunk_bank_${index}_pin {*}[beside_pin $sink] $gate_net]
    $sink connect $pin_net
    incr index
  }
}

if {$rebuilt_gates eq "all"} {
  set rebuilt_gates [lmap gate $unit_gates {$gate getName}]
}
set index 0
foreach name $rebuilt_gates {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "no clock gate $name"
  }
  rebuild_tree $gate trunk_unit${index}
  incr index
}
global_connect
detailed_placement

# Long trunk wires
# The branch buffers at the band's centre drove taps and bank gates up to
# 1.8 mm away on one wire each, which the placement estimate let pass and
# sign-off's extraction gave up to 1.0 ns of slew at ss (run r41; limit
# 0.5 ns). A net that a trunk buffer or a clock gate drives gets repeaters
# of the trunk cell for its loads beyond RDN_TRUNK_REACH, one every
# RDN_TRUNK_REACH on the straight line from their centre to the driver,
# inside the band, where both ends lie. The wire from a bank gate's buffer
# to the buffer beside its macro pin runs through the macro channel, where a
# repeater would stand among the write buses; it gets one only beyond
# RDN_TRUNK_PIN_REACH (800 um, more than the farthest pin's 780 um). The
# slew at each pin buffer's input on the placement estimate is reported. A
# column's wire to its bank gates gets one every RDN_TRUNK_COLUMN_REACH
# (750 um): at 500 um each repeater cost 0.45 ns at ss, and the outer
# columns, 1,470 um from the line-buffer gate, came 0.9 ns after the middle
# one (trial of this run's tree on run r43's placement).
# With RDN_TRUNK_REPEAT_GROUPS = 1, where the far loads that the chain's
# last repeater drives still spread beyond the reach around it, each group
# of them within a box of the reach gets a repeater at its centre. On the
# 918 um band one last repeater drove six taps up to 1.3 mm away at 0.71 ns
# of slew; after the tree, release 1.0's balancing cloned it, which made
# three of the taps 0.36 ns faster than the tap balancing had measured, and
# the post-route ECO's finishing round split the net again before one tap,
# which made the line buffer's registers at bank 1 0.5 ns late (run r47).
proc long_trunk_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {!([string match trunk_* [$inst getName]] && [is_clock_buffer $inst]) && ![is_clock_gate $inst]} continue
    set net [output_net $inst]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

estimate_parasitics -placement
set repeaters 0
set repeated_nets 0
foreach net [long_trunk_nets] {
  set driver [$net getFirstOutput]
  lassign [pin_xy $driver] driver_x driver_y
  if {[regexp {^trunk_bank_[0-9]+$} [[$driver getInst] getName]]} {
    set reach $::pin_reach
  } elseif {[regexp {^trunk_column_[0-9]+$} [[$driver getInst] getName]]} {
    set reach $::column_reach
  } else {
    set reach $::trunk_reach
  }
  set far {}
  set far_x 0.0
  set far_y 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_xy $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far $iterm
      set far_x [expr {$far_x + $x}]
      set far_y [expr {$far_y + $y}]
    }
  }
  if {![llength $far]} continue
  incr repeated_nets
  set x [expr {$far_x / [llength $far]}]
  set y [expr {$far_y / [llength $far]}]
  set loads $far
  while {[set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $reach} {
    set x [expr {$x + ($driver_x - $x) * $reach / $distance}]
    set y [expr {$y + ($driver_y - $y) * $reach / $distance}]
    set name trunk_repeater_[incr repeaters]
    insert_buffer -buffer_cell $::trunk_cell -net [[[lindex $loads 0] getNet] getName] \
      -load_pins [lmap iterm $loads {sta::find_pin [$iterm getName]}] -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    set repeater_net [[lindex $loads 0] getNet]
    $repeater_net setSigType CLOCK
    set loads [list [[[$repeater_net getFirstOutput] getInst] findITerm A]]
  }
  if {!$::repeat_groups} continue
  # The last repeater of the chain drives every far load. Where those spread
  # beyond the reach around it, each group of them within a box of the
  # reach gets a repeater of its own at its centre, chained to the last
  # repeater where the centre is still beyond the reach.
  set driver [[[lindex $far 0] getNet] getFirstOutput]
  lassign [pin_xy $driver] driver_x driver_y
  set spread {}
  foreach iterm $far {
    lassign [pin_xy $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend spread [list $iterm $x $y]
    }
  }
  foreach cluster [clusters $spread [llength $spread] $reach] {
    lassign [center $cluster] x y
    set loads [lmap item $cluster {lindex $item 0}]
    set first 1
    while {$first || [set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $reach} {
      if {!$first} {
        set x [expr {$x + ($driver_x - $x) * $reach / $distance}]
        set y [expr {$y + ($driver_y - $y) * $reach / $distance}]
      }
      set first 0
      set name trunk_repeater_[incr repeaters]
      insert_buffer -buffer_cell $::trunk_cell -net [[[lindex $loads 0] getNet] getName] \
        -load_pins [lmap iterm $loads {sta::find_pin [$iterm getName]}] -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
      set repeater_net [[lindex $loads 0] getNet]
      $repeater_net setSigType CLOCK
      set loads [list [[[$repeater_net getFirstOutput] getInst] findITerm A]]
    }
  }
}
puts "clock trunk: $repeaters repeaters on $repeated_nets nets with loads beyond $::trunk_reach um ($::column_reach um on a column, $::pin_reach um from a bank gate's buffer)"
estimate_parasitics -placement
set pin_slews {}
foreach inst [$block getInsts] {
  if {[regexp {^trunk_bank_[0-9]+_pin$} [$inst getName]]} {
    lappend pin_slews [get_property [sta::find_pin [$inst getName]/A] slew_max]
  }
}
puts [format "clock trunk: %d macro pin buffers, input slew %.3f to %.3f ns on the placement estimate" \
  [llength $pin_slews] [tcl::mathfunc::min {*}$pin_slews] [tcl::mathfunc::max {*}$pin_slews]]
global_connect
detailed_placement

# Trunk against the registers
# Leaf splitting and balancing only delay early groups, so the macros must
# not come before the latest group of registers. Where they would, a chain
# goes ahead of the bank branches. The line-buffer registers are balanced on
# every leaf net, so where they come before the macros, one chain goes ahead
# of their own branches instead of a chain on each leaf net.
proc trunk_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "*(clock prop)*" [$path tag]]} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# Gates that RDN_TRUNK_IGNORE matches, such as the spare gates, whose
# flops get no clock in function, set no target for the macros.
proc ignored_gate {inst} {
  foreach pattern [trunk_setting IGNORE {}] {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc trunk_arrivals {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  set macros {}
  set means [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[string match clk* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          lappend macros [trunk_arrival [sta::find_pin [$iterm getName]]]
        }
      }
      continue
    }
    if {![is_clock_gate $inst] || [ignored_gate $inst]} continue
    set times {}
    foreach sink [lindex [buffered_sinks [[$inst findITerm GCLK] getNet]] 0] {
      set sink_inst [$sink getInst]
      if {[$sink isClocked] && ![[$sink_inst getMaster] isBlock] && ![is_clock_gate $sink_inst]} {
        set time [trunk_arrival [sta::find_pin [$sink getName]]]
        if {$time ne ""} {
          lappend times $time
        }
      }
    }
    if {[llength $times]} {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict set means [$inst getName] $mean
      puts [format "clock trunk: %-40s %5d registers, mean %.3f ns" [$inst getName] [llength $times] $mean]
    }
  }
  set macros [lsort -real $macros]
  set median [lindex $macros [expr {[llength $macros] / 2}]]
  puts [format "clock trunk: macros %.3f to %.3f ns, median %.3f" [lindex $macros 0] [lindex $macros end] $median]
  return [list $median $means]
}

proc delay_chain {loads stages location prefix} {
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell $::trunk_delay_cell -net [[[lindex $loads 0] getNet] getName] \
      -load_pins [lmap iterm $loads {sta::find_pin [$iterm getName]}] -location $location \
      -buffer_name ${prefix}_$stage -net_name ${prefix}_net_$stage
    set driver [[[lindex $loads 0] getNet] getFirstOutput]
    set loads [list [[$driver getInst] findITerm A]]
  }
}

# Columns against each other
# The columns' wires differ by up to two repeaters, and release 1.0's
# balancing evens them out only in part. The mean arrival at each column's
# bank gates is brought to the latest column's by a chain ahead of the
# column's buffer, in two passes, the second with the delay per stage that
# the first measured.
proc column_arrivals {columns} {
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  set means [dict create]
  dict for {key banks} $columns {
    set times [lmap bank $banks {trunk_arrival [sta::find_pin [$bank getName]/CLK]}]
    dict set means $key [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

set ::clock_tree_built 1
source $::env(RDN_FLOW_SDC)

# Drivers cloned before anything is balanced
# Release 1.0's balancing clones a clock driver whose wire loads it past
# 0.45 ns of slew at ss (flow/clock_clone.tcl). After the column and tap
# chains, that moved the cloned loads up to 0.36 ns earlier than the chains
# had measured (run r47). With RDN_TRUNK_CLONE = 1 the trunk clones first,
# and the chains measure the tree as it stays.
if {$::trunk_clone} {
  if {[info commands pin_location] eq ""} {
    proc pin_location {iterm} {
      return [pin_xy $iterm]
    }
  }
  source $::env(RDN_ROOT)/flow/clock_clone.tcl
  puts "clock trunk: [clone_drivers] drivers cloned before the columns and taps are balanced"
}
set column_delay 0.2
set column_stages 0
set means [column_arrivals $columns]
foreach pass {1 2} share {0.8 1.0} {
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set chained {}
  dict for {key mean} $means {
    set stages [expr {int(round($share * ($latest - $mean) / $column_delay))}]
    puts [format "clock trunk: column %d bank gates at %.3f ns, latest %.3f, %d stages" $key $mean $latest $stages]
    if {$latest - $mean < $::trunk_tolerance || $stages < 1} continue
    delay_chain [list [[$block findInst trunk_column_$key] findITerm A]] $stages [list $line_x $line_y] \
      trunk_delay_column_${key}_$pass
    lappend chained $key $stages
    incr column_stages $stages
  }
  if {![llength $chained]} break
  detailed_placement
  set before $means
  set means [column_arrivals $columns]
  set measured {}
  foreach {key stages} $chained {
    lappend measured [expr {([dict get $means $key] - [dict get $before $key]) / $stages}]
  }
  set column_delay [expr {max(0.05, [tcl::mathop::+ {*}$measured] / [llength $measured])}]
}
dict for {key mean} $means {
  puts [format "clock trunk: column %d bank gates at %.3f ns" $key $mean]
}
puts "clock trunk: $column_stages delay stages ahead of the columns"

# Taps of a unit against each other
# A tap far from its unit's gate sits behind up to four repeaters, so on a
# 918 um band the registers of one unit spread over 0.6 ns at ss, and the
# scan and pixel registers at the east edge came 525 ps after the register
# mean (trial of release 1.2's tree on release 1.0's placement; bound 300).
# With RDN_TRUNK_TAP_BALANCE = 1 the mean arrival at each tap's loads is
# brought to the latest tap of its unit by a chain ahead of the tap, in two
# passes, the second with the delay per stage that the first measured.
proc tap_arrivals {} {
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  set means [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(trunk_unit[0-9]+)_tap_[0-9]+$} [$inst getName] -> unit]} continue
    set times {}
    foreach iterm [[output_net $inst] getITerms] {
      if {[$iterm isInputSignal]} {
        set time [trunk_arrival [sta::find_pin [$iterm getName]]]
        if {$time ne ""} {
          lappend times $time
        }
      }
    }
    # A spare gate's enable is tied low, so no clock reaches its taps.
    if {![llength $times]} continue
    dict set means $unit [$inst getName] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

if {$::tap_balance} {
  set tap_delay 0.2
  set tap_stages 0
  set means [tap_arrivals]
  foreach pass {1 2} share {0.8 1.0} {
    set chained {}
    dict for {unit taps} $means {
      set latest [tcl::mathfunc::max {*}[dict values $taps]]
      dict for {name mean} $taps {
        set stages [expr {int(round($share * ($latest - $mean) / $tap_delay))}]
        if {$latest - $mean < $::trunk_tolerance || $stages < 1} continue
        set tap [$block findInst $name]
        delay_chain [list [$tap findITerm A]] $stages [pin_xy [$tap findITerm A]] trunk_delay_${name}_$pass
        lappend chained $unit $name $stages
        incr tap_stages $stages
      }
    }
    if {![llength $chained]} break
    detailed_placement
    set before $means
    set means [tap_arrivals]
    set measured {}
    foreach {unit name stages} $chained {
      lappend measured [expr {([dict get $means $unit $name] - [dict get $before $unit $name]) / $stages}]
    }
    set tap_delay [expr {max(0.05, [tcl::mathop::+ {*}$measured] / [llength $measured])}]
  }
  dict for {unit taps} $means {
    set values [dict values $taps]
    puts [format "clock trunk: %s taps at %.3f to %.3f ns" $unit \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  puts "clock trunk: $tap_stages delay stages ahead of the taps"
}

# The bank side of the line-buffer gate's net now starts at each column's
# chain
set line_branches $::tree_branches([$line_gate getName])
set branch_inputs {}
foreach iterm [$gated_net getITerms] {
  if {[$iterm isInputSignal] && $iterm ni $line_branches} {
    lappend branch_inputs $iterm
  }
}
if {[llength $branch_inputs] != [dict size $columns]} {
  error "[llength $branch_inputs] column inputs on the line-buffer gate's net, [dict size $columns] columns"
}

# Delay chains
set line_name [$line_gate getName]
set delays [dict create bank 0.2 line 0.2]
set added [dict create bank 0 line 0]
lassign [trunk_arrivals] median means
foreach pass {1 2} share {0.7 1.0} {
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set gaps [dict create bank [expr {$latest + $::trunk_margin - $median}]]
  if {[dict exists $means $line_name] && [info exists ::tree_branches($line_name)]} {
    dict set gaps line [expr {$median - [dict get $means $line_name]}]
  }
  set before [dict create bank $median line [expr {[dict exists $means $line_name] ? [dict get $means $line_name] : 0.0}]]
  set chains {}
  dict for {key gap} $gaps {
    set stages [expr {int(round($share * $gap / [dict get $delays $key]))}]
    if {$gap < $::trunk_tolerance || $stages < 1} continue
    if {$key eq "bank"} {
      set loads $branch_inputs
    } else {
      set loads $::tree_branches($line_name)
    }
    delay_chain $loads $stages [list $line_x $line_y] trunk_delay_${key}_$pass
    dict incr added $key $stages
    dict set chains $key $stages
  }
  if {![dict size $chains]} break
  detailed_placement
  lassign [trunk_arrivals] median means
  set after [dict create bank $median line [expr {[dict exists $means $line_name] ? [dict get $means $line_name] : 0.0}]]
  dict for {key stages} $chains {
    dict set delays $key [expr {max(0.05, ([dict get $after $key] - [dict get $before $key]) / $stages)}]
  }
}
puts "clock trunk: [dict get $added bank] delay stages ahead of the bank branches, [dict get $added line] ahead of the line-buffer registers"

# Release 1.0's balancing and repair
source $::env(RDN_ROOT)/flow/cts.tcl

# Non-default rules off the tree's nets
# The tree builder gives its nets a non-default rule. In run r42 the
# post-route ECO's incremental route dropped it from a bank gate's net to
# ease congestion and then stopped with GRT-0183 (heap underflow in the 3D
# maze route) on a data net nearby. The derivative routes its clock nets
# with the default rule on met3 and met4.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "clock trunk: non-default rule taken off $ndr_nets nets"
