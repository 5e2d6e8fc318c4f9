# Cloning of clock drivers whose wire loads them past a slew bound, shared
# by release 1.0's balancing (flow/balance.tcl) and the clock trunk
# (flow/clock_trunk.tcl). The caller defines pin_location and
# is_clock_buffer. The clone count carries over between callers, so that
# the clones' names stay unique.

# Long upper nets
# Some upper nets of the tree span a third of the band, and their wire alone
# loads a clkbuf_16 past the slew limit (clknet_1_1_0_clk, 0.44 pF and
# 0.65 ns at ss in run r08). Such a driver is cloned, and each copy drives
# the loads on one side of the median along the longer axis, so every path
# keeps its depth and its cells. Slews are the slow corner's on the
# placement estimate. With a bound of 0.35 ns, seven nets were cloned, and
# the copies' wires along the read edges overflowed global routing at the
# dout1 pins (48).
set ::clone_slew 0.45
if {![info exists ::clone_count]} {
  set ::clone_count 0
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc clone_drivers {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set targets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] < 2} continue
    set slew [worst_load_slew $net]
    if {$slew > $::clone_slew} {
      lappend targets [list $net $driver $loads $slew]
    }
  }
  foreach target $targets {
    lassign $target net driver loads slew
    set inst [$driver getInst]
    set xs [lmap iterm $loads {lindex [pin_location $iterm] 0}]
    set ys [lmap iterm $loads {lindex [pin_location $iterm] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index 1 [lmap iterm $loads {list $iterm [lindex [pin_location $iterm] $axis]}]]
    set half [lmap entry [lrange $sorted [expr {[llength $sorted] / 2}] end] {lindex $entry 0}]
    set name "[$inst getName]_clone[incr ::clone_count]"
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    $clone setOrient [$inst getOrient]
    $clone setLocation {*}[$inst getLocation]
    $clone setPlacementStatus PLACED
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    set clone_net [odb::dbNet_create $block "[$net getName]_clone$::clone_count"]
    $clone_net setSigType CLOCK
    [$clone findITerm X] connect $clone_net
    foreach iterm $half {
      $iterm disconnect
      $iterm connect $clone_net
    }
    puts [format "clock clone: %s at %.3f ns, %d of %d loads to %s" [$net getName] $slew \
      [llength $half] [llength $loads] [$clone getName]]
  }
  global_connect
  detailed_placement
  return [llength $targets]
}
