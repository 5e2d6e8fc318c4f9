# Register bus registers on axil_clk alone, on a placed or routed database
# (RDN_ODB), for the two-cycle bus paths of the timing views

set root [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
  puts "FAIL: bus clock ($message)"
  exit 1
}

foreach name {RDN_ODB RDN_BUILD} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set macro_lib $::env(RDN_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
foreach file [list $::env(RDN_ODB) $kit_lib $macro_lib] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Design and functional constraints
read_liberty $kit_lib
read_liberty $macro_lib
if {[catch {read_db $::env(RDN_ODB)} message]} {
  fail "cannot read $::env(RDN_ODB): $message"
}
set ::clock_tree_built 1
source $root/flow/constraints/rdn_func.sdc

# The divided clock
# Its rising edges must fall on every second clk rising edge, so that a
# register on it acts at exactly those edges.
set core [sta::find_clock clk]
set divided [sta::find_clock axil_clk]
if {$core eq "NULL" || $divided eq "NULL"} {
  fail "the functional SDC does not define clk and axil_clk"
}
if {![$divided is_generated]} {
  fail "axil_clk is not a generated clock"
}
set core_period [$core period]
set divided_period [$divided period]
set first_rise [lindex [$divided waveform] 0]
if {abs($divided_period - 2 * $core_period) > 1e-15 || abs($first_rise) > 1e-15} {
  fail "axil_clk has period [sta::time_sta_ui $divided_period] and first rise\
    [sta::time_sta_ui $first_rise], not twice the clk period from 0"
}

# Clocks of every register, by instance
set register_clocks {}
foreach pin [all_registers -clock_pins] {
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  dict set register_clocks [get_full_name [$pin instance]] $clocks
}

# A load without a timing check (an antenna diode) ends no path
proc has_check {pin} {
  set found 0
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] in {setup hold recovery removal}} {
      set found 1
    }
  }
  $edges finish
  return $found
}

proc register_fault {pin} {
  set inst [get_full_name [$pin instance]]
  if {![dict exists $::register_clocks $inst]} {
    return "[get_full_name $pin] is on no register"
  }
  set clocks [dict get $::register_clocks $inst]
  if {$clocks ne "axil_clk"} {
    return "[get_full_name $pin] is on a register clocked by [join $clocks { and }]"
  }
  return ""
}

set faults {}
set register_pins {}

# Bus inputs: every endpoint a data pin of an axil_clk register
set inputs 0
set unloaded {}
foreach port [get_ports -filter "direction == input" s_axil_*] {
  incr inputs
  set ends [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
  if {![llength $ends]} {
    lappend unloaded [get_full_name $port]
  }
  foreach end $ends {
    if {[$end is_top_level_port]} {
      lappend faults "[get_full_name $port] reaches the output [get_full_name $end]"
      continue
    }
    if {![has_check $end]} {
      continue
    }
    set fault [register_fault $end]
    if {$fault ne ""} {
      lappend faults "[get_full_name $port]: $fault"
    } else {
      dict set register_pins [get_full_name $end] 1
    }
  }
}
set input_pins [dict size $register_pins]

# Bus outputs: every startpoint the clock pin of an axil_clk register, a
# port that a tie cell holds, or axil_rst_n at the outputs that the pin
# gates, whose own bound in the constraints takes the place of the bus
# budget (reset_output_names of the functional SDC)
set outputs 0
set constant {}
set reset_gated {}
foreach port [get_ports -filter "direction == output" s_axil_*] {
  incr outputs
  set starts [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
  if {![llength $starts]} {
    lappend faults "[get_full_name $port] has no startpoint"
  }
  foreach start $starts {
    if {[$start is_top_level_port]} {
      if {[get_full_name $start] eq [get_full_name $port]
          && [sta::pin_sim_logic_value $start] in {0 1}} {
        lappend constant [get_full_name $port]
      } elseif {[get_full_name $start] eq "axil_rst_n"
          && [get_full_name $port] in $::reset_output_names} {
        lappend reset_gated [get_full_name $port]
      } else {
        lappend faults "[get_full_name $port] is reached from the port [get_full_name $start]"
      }
      continue
    }
    set fault [register_fault $start]
    if {$fault ne ""} {
      lappend faults "[get_full_name $port]: $fault"
    } else {
      dict set register_pins [get_full_name $start] 1
    }
  }
}

puts [format "bus inputs: %d, %d without a load, %d register pins reached" \
  $inputs [llength $unloaded] $input_pins]
puts [format "bus outputs: %d, %d tied, %d gated by axil_rst_n, %d register clock pins behind them" \
  $outputs [llength $constant] [llength $reset_gated] [expr {[dict size $register_pins] - $input_pins}]]
if {$inputs == 0 || $outputs == 0 || $input_pins == 0} {
  fail "no bus port or no bus register found"
}
foreach fault [lrange $faults 0 19] {
  puts "miss: $fault"
}
if {[llength $faults]} {
  fail "bus paths off axil_clk: [llength $faults]"
}
puts [format "PASS: bus clock (every register on a bus path is clocked by axil_clk alone,\
  %.2f ns, on every second clk edge)" [sta::time_sta_ui $divided_period]]
