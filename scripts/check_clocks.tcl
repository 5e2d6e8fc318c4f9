# Clock insertion delay and skew at the port registers and the macros, one
# corner per session (RDN_CORNER) on a clock-tree or routed database (RDN_ODB)

set root [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
  puts "FAIL: clocks ($message)"
  exit 1
}

foreach name {RDN_ODB RDN_BUILD RDN_CORNER} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(RDN_CORNER)
set kit_libs {
  slow    sky130_fd_sc_hd__ss_100C_1v60.lib
  fast    sky130_fd_sc_hd__ff_n40C_1v95.lib
  typical sky130_fd_sc_hd__tt_025C_1v80.lib
}
if {![dict exists $kit_libs $corner]} {
  fail "RDN_CORNER is $corner, not one of [dict keys $kit_libs]"
}
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $kit_libs $corner]
set macro_lib $::env(RDN_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
set spef_name RDN_SPEF_[string toupper $corner]
set spef [expr {[info exists ::env($spef_name)] ? $::env($spef_name) : ""}]
set inputs [list $::env(RDN_ODB) $kit_lib $macro_lib]
if {$spef ne ""} {
  lappend inputs $spef
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Design at one corner
# The macro has only a typical view, and it is read at every corner with the
# SDC's 10% derate on it.
read_liberty $kit_lib
read_liberty $macro_lib
if {[catch {read_db $::env(RDN_ODB)} message]} {
  fail "cannot read $::env(RDN_ODB): $message"
}
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Constraints against the built tree, so that every clock is propagated
set ::clock_tree_built 1
source $root/flow/constraints/rdn_func.sdc
foreach clock_name {clk axil_clk} {
  if {![[sta::find_clock $clock_name] is_propagated]} {
    fail "$clock_name is not propagated"
  }
}

# Parasitics
# A given SPEF wins. Otherwise a routed database is extracted with the
# platform's rules, through a SPEF file as in the flow's final report, and a
# placed one is estimated. The platform has one set of extraction rules, so
# the slow and fast corners see the same RC here.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    fail "read_spef $spef: $message"
  }
  set parasitics "read from $spef"
} elseif {$routed} {
  set spef_file [file tempfile spef_temp /tmp/rdn_clocks.spef]
  close $spef_file
  define_process_corner -ext_model_index 0 X
  if {[catch {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
    write_spef $spef_temp
    read_spef $spef_temp
  } message]} {
    file delete $spef_temp
    fail "extraction: $message"
  }
  file delete $spef_temp
  set parasitics "extracted from the routed wires (rcx_patterns.rules)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Every net at a register or macro clock pin must carry parasitics, so that
# a SPEF of another database cannot pass with ideal wires. The report escapes
# the hierarchy divider in some names, so both sides lose their backslashes.
set macros [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"]
if {[llength $macros] != 10} {
  fail "expected ten macros, found [llength $macros]"
}
set clock_pins [all_registers -clock_pins]
foreach cell $macros {
  lappend clock_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name =~ clk*"]
}
if {![llength $clock_pins]} {
  fail "no register clock pins"
}
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split [string trim $annotation] \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    continue
  }
  if {![regexp {^ +(\S+)$} $line -> driver]} {
    fail "unparsed line in the parasitic annotation report: $line"
  }
  dict set unannotated [string map {\\ {}} $driver] 1
}
set clock_nets {}
foreach pin $clock_pins {
  set net [get_nets -of_objects $pin]
  dict set clock_nets [get_full_name $net] $net
}
set bare_nets 0
foreach net [dict values $clock_nets] {
  foreach driver [concat [get_pins -of_objects $net -filter "direction == output"] \
      [get_ports -quiet -of_objects $net -filter "direction == input"]] {
    if {[dict exists $unannotated [string map {\\ {}} [get_full_name $driver]]]} {
      incr bare_nets
    }
  }
}
if {$bare_nets} {
  fail "$bare_nets of [dict size $clock_nets] nets at the clock pins have no parasitics"
}

puts "database: $::env(RDN_ODB)"
puts "corner: $corner ([file tail $kit_lib], macro typical)"
puts "parasitics: $parasitics"
if {!$routed} {
  puts "note: the database is not routed"
}

# Clock means, as the port budgets take them
set periods {}
set means {}
foreach clock_name {clk axil_clk} {
  set clock [sta::find_clock $clock_name]
  dict set periods $clock_name [sta::time_sta_ui [$clock period]]
  dict set means $clock_name [mean_clock_arrival $clock_name]
  puts [format "%s: period %.2f ns, mean register latency %.3f ns" \
    $clock_name [dict get $periods $clock_name] [dict get $means $clock_name]]
}
if {[dict get $means clk] <= 0.0 || [dict get $means axil_clk] <= 0.0} {
  fail "no clock latency at the registers, so the tree is not built"
}

# The latency of a clock pin is the midpoint of its early and late arrival of
# the active edge, less the edge's time at the clk port. The arrivals are read
# from the timing graph's paths, because get_property arrival_* has crashed
# on these databases.
sta::find_timing_cmd 1
proc pin_latency {pin} {
  set edge [expr {[string match *_N [get_property $pin name]] ? "fall" : "rise"}]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock_name mark]} {
        continue
      }
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock_name] time $source_edge]}]]
      dict lappend found $clock_name $time
    }
    $paths finish
  }
  if {[dict size $found] != 1} {
    return {}
  }
  set clock_name [lindex [dict keys $found] 0]
  set times [dict get $found $clock_name]
  set early [tcl::mathfunc::min {*}$times]
  set late [tcl::mathfunc::max {*}$times]
  return [list $clock_name [expr {($early + $late) / 2.0}] $early $late]
}

# The bound is a share of the clock's period or a fixed figure, whichever is
# larger: 2% or 300 ps at the port registers, 3% or 500 ps at the macros.
proc limit_ps {clock_name percent floor_ps} {
  global periods
  return [expr {max($floor_ps, 10.0 * $percent * [dict get $periods $clock_name])}]
}

set misses {}
set verdicts {}

# Port registers
# The first register behind each input and the last in front of each output,
# through enabled arcs only, so that case analysis holds. Clock gates behind
# axil_clk_en are no registers of the tree and are left out.
set groups {
  "pixel input"      {s_axis_*}
  "pixel output"     {m_axis_*}
  "register bus"     {s_axil_*}
  "control and scan" {axil_clk_en rst_n axil_rst_n scan_in* scan_out*}
}
puts ""
puts "Port registers (latency in ns, offset from the clock's mean in ps)"
puts [format "%-17s %-9s %5s %5s %7s %7s %7s %7s %8s %6s  %s" \
  group clock ports regs min mean max spread offset limit "worst register"]
dict for {group patterns} $groups {
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    fail "no ports match $patterns"
  }
  set registers {}
  set open_ports {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -flat -only_cells -endpoints_only -trace_arcs enabled]
    } else {
      set cells [get_fanin -to $port -flat -only_cells -startpoints_only -trace_arcs enabled]
    }
    set count 0
    foreach cell $cells {
      # A port path that starts or ends at another port returns the top
      # instance, which has no name.
      if {[get_full_name $cell] eq ""} {
        continue
      }
      if {[string match *dlclkp* [get_property $cell ref_name]]} {
        continue
      }
      # Case analysis ends some traces at a gate, and antenna diodes end
      # others. Neither is a register.
      set cell_clock [get_pins -of_objects $cell -filter "is_clock==1"]
      if {![llength $cell_clock]} {
        continue
      }
      if {[llength $cell_clock] != 1} {
        fail "[get_full_name $cell] has [llength $cell_clock] clock pins"
      }
      dict set registers [get_full_name $cell] $cell_clock
      incr count
    }
    if {!$count} {
      lappend open_ports [get_full_name $port]
    }
  }
  if {![dict size $registers]} {
    fail "no register on the $group ports"
  }

  set by_clock {}
  dict for {name clock_pin} $registers {
    set latency [pin_latency $clock_pin]
    if {![llength $latency]} {
      fail "no single propagated clock at [get_full_name $clock_pin]"
    }
    dict lappend by_clock [lindex $latency 0] [list $name {*}[lrange $latency 1 end]]
  }

  set group_misses 0
  dict for {clock_name entries} $by_clock {
    set mean [dict get $means $clock_name]
    set limit [limit_ps $clock_name 2 300]
    set values [lmap entry $entries {lindex $entry 1}]
    set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $entries {
      list [expr {1000.0 * abs([lindex $entry 1] - $mean)}] {*}$entry
    }]] 0]
    lassign $worst worst_ps worst_name worst_latency
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%-17s %-9s %5d %5d %7.3f %7.3f %7.3f %7.3f %+8.0f %6.0f  %s" \
      $group $clock_name [llength $ports] [llength $entries] $low \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}] \
      [expr {1000.0 * ($worst_latency - $mean)}] $limit $worst_name]
    if {$worst_ps > $limit} {
      incr group_misses
      lappend misses [format "%s on %s %.0f ps from the mean" $group $clock_name $worst_ps]
    }
  }
  if {[llength $open_ports]} {
    puts "note: [llength $open_ports] $group ports reach no register: [join $open_ports { }]"
  }
  lappend verdicts [list $group $group_misses]
}

# Macro clock pins and read capture
# Each bank's read-capture flops are the flops that dout1 feeds. The macro
# drives dout1 after the falling edge, so the capture has half a period and
# every picosecond that the flops are clocked ahead of clk1 comes out of it.
# The skew is held to the macro bound as well.
set macro_limit [limit_ps clk 3 500]
set clock_mean [dict get $means clk]
set macro_misses 0
set macro_pin_latencies {}
puts ""
puts "Macros (latency in ns, offsets and skew in ps)"
puts [format "%-40s %7s %7s %8s %5s %7s %7s %7s %7s" \
  macro clk0 clk1 offset flops min max "skew lo" "skew hi"]
foreach cell $macros {
  dict set macro_cells [get_full_name $cell] $cell
}
foreach macro [lsort -dictionary [dict keys $macro_cells]] {
  set cell [dict get $macro_cells $macro]
  set latencies {}
  foreach pin_name {clk0 clk1} {
    set latency [pin_latency [get_pins -of_objects $cell -filter "lib_pin_name == $pin_name"]]
    if {![llength $latency] || [lindex $latency 0] ne "clk"} {
      fail "no clk latency at $macro/$pin_name"
    }
    dict set latencies $pin_name [lindex $latency 1]
    lappend macro_pin_latencies [lindex $latency 1]
  }
  set offsets [lmap pin_name {clk0 clk1} {expr {1000.0 * ([dict get $latencies $pin_name] - $clock_mean)}}]
  set offset [lindex [lsort -real -decreasing -index 0 [lmap value $offsets {list [expr {abs($value)}] $value}]] 0 1]

  set captures {}
  set read_pins [get_pins -of_objects $cell -filter "lib_pin_name =~ dout1*"]
  foreach capture [get_fanout -from $read_pins -flat -only_cells -endpoints_only -trace_arcs enabled] {
    # Antenna diodes on dout1 end the trace too.
    set cell_clock [get_pins -of_objects $capture -filter "is_clock==1"]
    if {![llength $cell_clock]} {
      continue
    }
    if {[llength $cell_clock] != 1} {
      fail "[get_full_name $capture] behind $macro/dout1 has [llength $cell_clock] clock pins"
    }
    set latency [pin_latency $cell_clock]
    if {![llength $latency] || [lindex $latency 0] ne "clk"} {
      fail "no clk latency at [get_full_name $cell_clock]"
    }
    lappend captures [lindex $latency 1]
  }
  if {[llength $captures] != 32} {
    fail "$macro/dout1 feeds [llength $captures] flops, not 32"
  }
  set low [tcl::mathfunc::min {*}$captures]
  set high [tcl::mathfunc::max {*}$captures]
  set clk1 [dict get $latencies clk1]
  set skews [list [expr {1000.0 * ($low - $clk1)}] [expr {1000.0 * ($high - $clk1)}]]
  puts [format "%-40s %7.3f %7.3f %+8.0f %5d %7.3f %7.3f %+7.0f %+7.0f" \
    $macro [dict get $latencies clk0] $clk1 $offset [llength $captures] $low $high {*}$skews]
  if {abs($offset) > $macro_limit} {
    incr macro_misses
    lappend misses [format "%s clock %.0f ps from the mean" $macro $offset]
  }
  foreach skew $skews {
    if {abs($skew) > $macro_limit} {
      incr macro_misses
      lappend misses [format "%s read capture %+.0f ps from clk1" $macro $skew]
      break
    }
  }
}
puts [format "macro clock pins: %.3f to %.3f ns, limit %.0f ps from the clk mean and between clk1 and its capture flops" \
  [tcl::mathfunc::min {*}$macro_pin_latencies] [tcl::mathfunc::max {*}$macro_pin_latencies] $macro_limit]
lappend verdicts [list macros $macro_misses]

# Clock-pin slew
# Every register and macro clock pin, late and worst of rise and fall. The
# limit binds at the typical corner only.
set slew_limit_ps 150.0
set slews {}
foreach pin $clock_pins {
  lappend slews [list [expr {1000.0 * [get_property $pin slew_max]}] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set slew_over 0
foreach entry $slews {
  if {[lindex $entry 0] > $slew_limit_ps} {
    incr slew_over
  }
}
puts ""
puts [format "Clock-pin slew: %d of %d pins over %.0f ps, the worst:" \
  $slew_over [llength $slews] $slew_limit_ps]
foreach entry [lrange $slews 0 4] {
  puts [format "  %5.0f ps  %s" {*}$entry]
}
if {$corner eq "typical"} {
  lappend verdicts [list "clock-pin slew" $slew_over]
  if {$slew_over} {
    lappend misses [format "%d clock pins over %.0f ps at typical" $slew_over $slew_limit_ps]
  }
} else {
  puts "note: the slew limit is judged at the typical corner only"
}

# Spare flops
# Each spare gate's enable is the Q of a spare flop behind it, whose D is
# tied low, so in the silicon the gate closes at the first edge. STA sees a
# flop there and times the spare flops, whose clock pins are reported here
# and not judged.
set spare_flops [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdfxtp*" spare_*]
if {[llength $spare_flops]} {
  set spare_latencies {}
  set unclocked 0
  foreach pin [get_pins -of_objects $spare_flops -filter "name == CLK"] {
    set latency [pin_latency $pin]
    if {[llength $latency]} {
      lappend spare_latencies [list [lindex $latency 1] [get_full_name $pin]]
    } else {
      incr unclocked
    }
  }
  puts ""
  puts [format "Spare flops: %d clock pins, %d without a clock" [llength $spare_flops] $unclocked]
  if {[llength $spare_latencies]} {
    set spare_latencies [lsort -real -index 0 $spare_latencies]
    set clk_mean [dict get $means clk]
    set values [lmap entry $spare_latencies {lindex $entry 0}]
    puts [format "  %.3f to %.3f ns, mean %.3f (%+.0f to %+.0f ps from the clk mean), not judged" \
      [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [expr {1000.0 * ([lindex $values 0] - $clk_mean)}] [expr {1000.0 * ([lindex $values end] - $clk_mean)}]]
    foreach entry [concat [lrange $spare_latencies 0 1] [lrange $spare_latencies end-1 end]] {
      puts [format "  %7.3f ns  %s" {*}$entry]
    }
  }
}

# Verdicts
puts ""
foreach verdict $verdicts {
  lassign $verdict group count
  puts "[expr {$count ? {FAIL} : {PASS}}]: $group ($corner)"
}
foreach miss $misses {
  puts "miss: $miss"
}
if {[llength $misses]} {
  fail "$corner, [llength $misses] misses"
}
puts "PASS: clocks ($corner)"
