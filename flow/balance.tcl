# Clock balancing after the tree
# The tree builder leaves each gated branch at its own depth, so the macros
# are clocked up to 5 ns after the root's own registers at the slow corner.
# Chains of clock buffers bring every group of registers to the median
# arrival of the macros. Arrivals are the late ones of the loaded corners,
# which is the slow corner here.

set ::balance_cell sky130_fd_sc_hd__clkbuf_2
set ::balance_tolerance 0.15
estimate_parasitics -placement
sta::find_timing_cmd 1

proc clock_arrival {pin} {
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

proc is_clock_gate {inst} {
  return [string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]]
}

proc is_clock_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__clk(buf|inv)_} [[$inst getMaster] getName]]
}

# Clock sinks below one net, through clock buffers, stopping at gates
proc branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[branch_sinks [$output getNet]]
        }
      }
    } elseif {[$iterm isClocked] || [[$inst getMaster] isBlock] || [is_clock_gate $inst]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Groups: each gate's registers and macro pins, and the root's own registers
proc clock_groups {} {
  set block [ord::get_db_block]
  set root_net [[$block findBTerm clk] getNet]
  set groups [dict create]
  set pending [list [list root $root_net]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry name net
    set members {}
    foreach sink [branch_sinks $net] {
      set inst [$sink getInst]
      if {[is_clock_gate $inst] && [[$sink getMTerm] getName] eq "CLK"} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend pending [list [$inst getName] $gated]
        }
        continue
      }
      lappend members $sink
    }
    dict set groups $name $members
  }
  return $groups
}

proc group_mean {members} {
  set sum 0.0
  set count 0
  foreach iterm $members {
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      error "no timing pin for [$iterm getName]"
    }
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# Chain of stages ahead of the given loads. The stage next to the loads is
# a clkbuf_16 where it drives several of them, so that the clock pins keep
# their slew.
proc add_chain {name net_name loads stages location} {
  for {set stage 0} {$stage < $stages} {incr stage} {
    set cell [expr {$stage == 0 && [llength $loads] > 1 ? "sky130_fd_sc_hd__clkbuf_16" : $::balance_cell}]
    set load_pins [lmap iterm $loads {sta::find_pin [$iterm getName]}]
    insert_buffer -buffer_cell $cell -net $net_name -load_pins $load_pins \
      -location $location -buffer_name ${name}_$stage -net_name ${name}_net_$stage
    set driver [[[lindex $loads 0] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "no buffer ahead of [[lindex $loads 0] getName] after insertion"
    }
    set loads [list [[$driver getInst] findITerm A]]
  }
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc loads_center {loads} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

# Leaf nets
# The global router keeps a clock net on met3 and met4 only when no clock
# pin hangs on it, so a net of the tree that clocks a register or a gate
# directly is routed on met1 and met2 like a signal. Run r08 had 800 um of
# met1 on one such upper net (0.65 ns at ss) and 1.3 mm leaf nets in the
# unpacker (294 ps at tt). So every register or gate on a net that also
# feeds the tree, and every leaf net that spans more than 500 um with its
# driver, is split into
# clusters of at most 16 sinks within 120 um, each behind a clkbuf_8 at its
# centre. The root's and the line buffer's registers are clustered so on
# every leaf net, as in run r08. Macros stay on their bank gate, and the
# bank gates on their nets.
set ::leaf_cell sky130_fd_sc_hd__clkbuf_8
set ::leaf_fanout 16
set ::leaf_span 120.0
set ::leaf_net_span 500.0

proc leaf_clusters {loads} {
  set clusters {}
  foreach iterm [lsort -command {apply {{a b} {
      expr {[lindex [pin_location $a] 0] < [lindex [pin_location $b] 0] ? -1 : 1}}}} $loads] {
    lassign [pin_location $iterm] x y
    set placed 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] x0 y0 x1 y1 members
      set nx0 [expr {min($x0, $x)}]
      set ny0 [expr {min($y0, $y)}]
      set nx1 [expr {max($x1, $x)}]
      set ny1 [expr {max($y1, $y)}]
      if {[llength $members] < $::leaf_fanout && $nx1 - $nx0 <= $::leaf_span && $ny1 - $ny0 <= $::leaf_span} {
        lset clusters $index [list $nx0 $ny0 $nx1 $ny1 [linsert $members end $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $x $y $x $y [list $iterm]]
    }
  }
  return [lmap cluster $clusters {lindex $cluster 4}]
}

proc is_leaf_pin {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  if {[is_clock_gate $inst]} {
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      return 0
    }
    foreach sink [branch_sinks [[$inst findITerm GCLK] getNet]] {
      if {[[[$sink getInst] getMaster] isBlock]} {
        return 0
      }
    }
    return 1
  }
  return [$iterm isClocked]
}

proc drives_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc loads_span {loads} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_leaves {} {
  set block [ord::get_db_block]
  set groups [clock_groups]
  set clustered {}
  foreach name {root u_linebuf_gate/u_cell} {
    foreach iterm [dict get $groups $name] {
      dict set clustered [[$iterm getNet] getName] 1
    }
  }
  set splits {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaves {}
    set stages 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_leaf_pin $iterm]} {
        lappend leaves $iterm
      } elseif {[is_clock_buffer $inst] && [drives_net $inst]} {
        incr stages
      }
    }
    if {![llength $leaves]} continue
    set driver [$net getFirstOutput]
    set reach [expr {$driver eq "NULL" ? $leaves : [linsert $leaves end $driver]}]
    if {!$stages && [loads_span $reach] <= $::leaf_net_span &&
        !([dict exists $clustered [$net getName]] && [llength [leaf_clusters $leaves]] > 1)} continue
    lappend splits [list [$net getName] $leaves]
  }
  set count 0
  foreach split $splits {
    lassign $split net_name leaves
    foreach cluster [leaf_clusters $leaves] {
      insert_buffer -buffer_cell $::leaf_cell -net $net_name \
        -load_pins [lmap iterm $cluster {sta::find_pin [$iterm getName]}] \
        -location [loads_center $cluster] -buffer_name leaf_$count -net_name leaf_net_$count
      incr count
    }
  }
  puts "clock leaves: $count leaf buffers on [llength $splits] nets"
  foreach split $splits {
    puts "  [lindex $split 0]: [llength [lindex $split 1]] sinks"
  }
  detailed_placement
}

# Long upper nets: flow/clock_clone.tcl
source $::env(RDN_ROOT)/flow/clock_clone.tcl

# Clock input buffer
# The tree's root buffer sits in the middle of the band, 0.8 mm from the clk
# pin, and the port's drive gave it a 0.57 ns input slew at ss in run r08.
# A clkbuf_16 beside the pin drives that wire instead.
proc buffer_clock_input {} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm clk]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set margin 10000
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [sta::find_pin [$iterm getName]]
    }
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net clk -load_pins $loads \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clk_input -net_name clk_input_net
}

# Balancing units: a chain ahead of a gate delays its whole group. The
# line-buffer gate also clocks the bank gates, so its registers, like the
# root's own, get one chain for each net of the tree that they hang on.
set ::per_net_groups {root u_linebuf_gate/u_cell}

proc per_net_units {name members} {
  set units {}
  set by_net [dict create]
  foreach iterm $members {
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  foreach net_name [dict keys $by_net] {
    set loads [dict get $by_net $net_name]
    set key "$name:[[lindex $loads 0] getName]"
    set net [[lindex $loads 0] getNet]
    set inputs [llength [lsearch -all -inline [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_clock_buffer [$driver getInst]] && $inputs == [llength $loads]} {
      # The whole net belongs to the group, so the chain goes ahead of
      # its driver, which keeps driving the clock pins.
      set input [[$driver getInst] findITerm A]
      lappend units [list $key [[$input getNet] getName] [list $input] $loads]
    } else {
      lappend units [list $key $net_name $loads $loads]
    }
  }
  return $units
}

proc balance_units {groups} {
  set units {}
  foreach name [dict keys $groups] {
    set members [dict get $groups $name]
    if {![llength $members]} continue
    if {$name in $::per_net_groups} {
      lappend units {*}[per_net_units $name $members]
    } else {
      set clock_pin [[[ord::get_db_block] findInst $name] findITerm CLK]
      lappend units [list $name [[$clock_pin getNet] getName] [list $clock_pin] $members]
    }
  }
  return $units
}

# Unpacker nets
# The unpacker's pixel input registers sit 0.6 mm from its gate, behind a
# leaf buffer of their own, up to 0.56 ns after the rest of the group at ss.
# Its other nets are first brought to the latest one, and the group then
# moves as one at its gate. A chain after the gate alone left the gate's
# clock 0.46 ns early for the gating check on its enable.
proc equalize_group {name} {
  foreach pass {1 2} share {0.7 1.0} {
    estimate_parasitics -placement
    sta::find_timing_cmd 1
    set units {}
    foreach unit [per_net_units $name [dict get [clock_groups] $name]] {
      set mean [group_mean [lindex $unit 3]]
      if {$mean ne ""} {
        lappend units [list {*}$unit $mean]
      }
    }
    set latest [tcl::mathfunc::max {*}[lmap unit $units {lindex $unit 4}]]
    set count 0
    foreach unit $units {
      lassign $unit key net_name loads members mean
      set stages [expr {int(round($share * ($latest - $mean) / 0.2))}]
      if {$latest - $mean < $::balance_tolerance || $stages < 1} continue
      add_chain equalize_${pass}_$count $net_name $loads $stages [loads_center $loads]
      incr count
    }
    puts [format "clock equalize %s pass %d: latest %.3f ns, %d chains" $name $pass $latest $count]
    detailed_placement
  }
}

# The target is the median of the macros' arrivals, so that the late and
# early banks lie evenly about it.
proc balance_pass {pass stage_delays share target} {
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  set groups [clock_groups]
  set bank_means {}
  foreach name [dict keys $groups] {
    if {[string match *bank_macro* $name]} {
      lappend bank_means [group_mean [dict get $groups $name]]
    }
  }
  set bank_means [lsort -real $bank_means]
  if {$target eq ""} {
    set target [lindex $bank_means [expr {[llength $bank_means] / 2}]]
  }
  puts [format "clock balance pass %d: target %.3f ns" $pass $target]
  set units {}
  foreach unit [balance_units $groups] {
    lappend units [list {*}$unit [group_mean [lindex $unit 3]]]
  }
  set added [dict create]
  set index 0
  foreach unit $units {
    lassign $unit key net_name loads members mean
    if {$mean eq "" || $target - $mean < $::balance_tolerance} continue
    set stage_delay [expr {[dict exists $stage_delays $key] ? [dict get $stage_delays $key] : [dict get $stage_delays default]}]
    set stages [expr {int(round($share * ($target - $mean) / $stage_delay))}]
    if {$stages < 1} continue
    add_chain balance_${pass}_$index $net_name $loads $stages [loads_center $loads]
    incr index
    dict set added $key [list $mean $stages $members]
  }
  puts [format "clock balance pass %d: %d chains" $pass $index]
  detailed_placement
  return [list $target $added]
}

# Three passes: a chain cannot be shortened, so the first goes half of the
# way at an assumed stage delay, and the others go on at the delay that
# each unit's earlier stages measured.
proc measure_stages {added stage_delays} {
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  foreach key [dict keys $added] {
    lassign [dict get $added $key] mean stages members
    set measured [expr {([group_mean $members] - $mean) / $stages}]
    if {$measured > 0.05} {
      dict set stage_delays $key $measured
    }
  }
  return $stage_delays
}

buffer_clock_input
split_leaves
clone_drivers
equalize_group u_unpack_gate/u_cell
lassign [balance_pass 1 [dict create default 0.2] 0.5 ""] target added
set stage_delays [measure_stages $added [dict create default 0.2]]
lassign [balance_pass 2 $stage_delays 0.9 $target] target added
set stage_delays [measure_stages $added $stage_delays]
balance_pass 3 $stage_delays 1.0 $target
global_connect
estimate_parasitics -placement

# Report
estimate_parasitics -placement
sta::find_timing_cmd 1
set groups [clock_groups]
foreach name [dict keys $groups] {
  set members [dict get $groups $name]
  puts [format "clock group %-50s %5d sinks, mean arrival %s" $name [llength $members] [group_mean $members]]
}
