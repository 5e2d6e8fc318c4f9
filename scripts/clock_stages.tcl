# Stages of the clock path from the clk pin to the latest macro clock pin,
# with the Manhattan wire between pins and the arrival, at the slow corner on
# a clock-tree or routed database (RDN_ODB, placement estimate or RDN_SPEF)

proc fail {message} {
  puts "FAIL: clock stages ($message)"
  exit 1
}
foreach name {RDN_ODB RDN_BUILD} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set root [file normalize [file join [file dirname [info script]] ..]]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(RDN_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
if {[catch {read_db $::env(RDN_ODB)} message]} {
  fail "cannot read $::env(RDN_ODB): $message"
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source $root/flow/layer_rc.tcl
set ::clock_tree_built 1
source $root/flow/constraints/rdn_func.sdc
if {[info exists ::env(RDN_SPEF)] && $::env(RDN_SPEF) ne ""} {
  read_spef $::env(RDN_SPEF)
} else {
  estimate_parasitics -placement
}
sta::find_timing_cmd 1

proc latest_clock_path {pin} {
  set vertex [lindex [$pin vertices] 0]
  set best {}
  set time {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "*(clock prop)*" [$path tag]]} continue
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$time eq "" || $arrival > $time} {
      set time $arrival
      set best $path
    }
  }
  $paths finish
  return [list $time $best]
}

proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# The stages of a pin's latest clock path: each pin, its arrival, and the
# Manhattan wire from the driving pin to each input pin
proc path_stages {pin} {
  lassign [latest_clock_path $pin] time path
  set stages {}
  set previous {}
  set total 0.0
  foreach stage_pin [lreverse [$path pins]] {
    lassign [latest_clock_path $stage_pin] arrival
    lassign [pin_xy $stage_pin] x y
    set wire 0.0
    if {$previous ne "" && [get_property $stage_pin direction] eq "input"} {
      lassign $previous px py
      set wire [expr {abs($x - $px) + abs($y - $py)}]
      set total [expr {$total + $wire}]
    }
    set previous [list $x $y]
    lappend stages [list $stage_pin $wire $arrival]
  }
  return [list $total $time $stages]
}

# The farthest macro clock pin by wire along its clock path, and the latest
set block [ord::get_db_block]
set farthest {}
set latest {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match clk* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin [$iterm getName]]
    lassign [latest_clock_path $pin] time
    if {$time eq ""} continue
    set result [path_stages $pin]
    if {$farthest eq "" || [lindex $result 0] > [lindex $farthest 0]} {
      set farthest $result
      set farthest_pin $pin
    }
    if {$latest eq "" || $time > [lindex $latest 1]} {
      set latest $result
      set latest_pin $pin
    }
  }
}
if {$farthest eq ""} {
  fail "no macro clock pin has a clock arrival"
}
puts [format "latest macro clock pin: %s at %.3f ns, %.0f um of wire" [get_full_name $latest_pin] \
  [lindex $latest 1] [lindex $latest 0]]
puts [format "farthest macro clock pin: %s at %.3f ns, %.0f um of wire" [get_full_name $farthest_pin] \
  [lindex $farthest 1] [lindex $farthest 0]]
puts ""
puts [format "%-60s %10s %10s" pin "wire (um)" "arrival"]
foreach stage [lindex $farthest 2] {
  lassign $stage pin wire arrival
  puts [format "%-60s %10.0f %10.3f" [get_full_name $pin] $wire $arrival]
}
puts [format "clock stages: %.0f um of wire to %s, %.3f ns" [lindex $farthest 0] [get_full_name $farthest_pin] \
  [lindex $farthest 1]]
