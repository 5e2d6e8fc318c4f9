# Wire model of the flow against sign-off's extraction, fitted by scripts/correlate_rc.py

set root [file normalize [file join [file dirname [info script]] ..]]
set ::env(RDN_ROOT) $root

proc fail {message} {
  puts "FAIL: wire model correlation ($message)"
  exit 1
}

foreach name {RDN_ODB RDN_BUILD RDN_SPEF_DIR RDN_RC_DIR RDN_RUN} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set macro_lib $::env(RDN_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
set inputs [list $::env(RDN_ODB) $kit_lib $macro_lib]
foreach corner {tt_025C_1v80 ss_100C_1v60 ff_n40C_1v95} {
  lappend inputs $::env(RDN_SPEF_DIR)/$corner.spef
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
set out $::env(RDN_RC_DIR)
file mkdir $out

# Design at the typical corner, with the platform's wire model
read_liberty $kit_lib
read_liberty $macro_lib
if {[catch {read_db $::env(RDN_ODB)} message]} {
  fail "cannot read $::env(RDN_ODB): $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# The clocks must be propagated, because the estimator leaves ideal clock
# nets without parasitics.
set ::clock_tree_built 1
source $root/flow/constraints/rdn_func.sdc

# Platform unit RC
# The estimator holds SI units per metre. The table is in ohm and fF per um,
# and ohm per cut.
set scene [sta::cmd_scene]
set table [open $out/platform_rc.csv w]
puts $table "layer,kind,ohm,ff"
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[$layer getType] eq "ROUTING"} {
    set ohm [expr {1e-6 * [est::layer_resistance $layer $scene]}]
    set ff [expr {1e9 * [est::layer_capacitance $layer $scene]}]
    puts $table "$name,routing,$ohm,$ff"
  } elseif {[$layer getType] eq "CUT"} {
    puts $table "$name,cut,[$layer getResistance],0"
  }
}
puts $table "signal,wire,[expr {1e-6 * [est::wire_signal_resistance $scene]}],[expr {1e9 * [est::wire_signal_capacitance $scene]}]"
puts $table "clock,wire,[expr {1e-6 * [est::wire_clk_resistance $scene]}],[expr {1e9 * [est::wire_clk_capacitance $scene]}]"
close $table

# Routed nets
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
  lappend nets $net
}
if {[llength $nets] == 0} {
  fail "$::env(RDN_ODB) has no routed signal nets"
}

# route_layer_lengths gives one entry per tech layer: dbu on a routing
# layer, the number of cuts on a cut layer.
proc layer_figures {lengths} {
  set figures {}
  foreach layer [$::tech getLayers] {
    set value [lindex $lengths [$layer getNumber]]
    switch [$layer getType] {
      ROUTING { lappend figures [format %.3f [expr {double($value) / $::dbu}]] }
      CUT { lappend figures $value }
    }
  }
  return $figures
}

# Flow estimates
# The placement estimate is a Steiner tree at set_wire_rc, the one that
# placement, clock tree and repair see. The global-routing estimate lays the
# stored route guides over set_layer_rc.
proc record_wire_cap {name scale} {
  foreach net $::nets {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} {
      fail "the timer has no net [$net getName]"
    }
    dict set ::estimate [$net getName] $name [expr {$scale * [$sta_net wire_capacitance $::scene max]}]
  }
}

set estimate {}
estimate_parasitics -placement
record_wire_cap placement 1e15
estimate_parasitics -global_routing
record_wire_cap global 1e15

# Steiner length
# At 1 fF/um on both wire classes the placement estimate reads in um, and
# the ratio to the estimate above tells which class the estimator chose.
set_wire_rc -resistance 0.001 -capacitance 0.001
estimate_parasitics -placement
record_wire_cap steiner 1e15

# Net table
set header {net type pins placement_ff global_ff steiner_um}
foreach source {route guide} {
  foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      lappend header ${source}_[$layer getName]
    }
  }
}
set table [open $out/nets.csv w]
puts $table [join $header ,]
foreach net $nets {
  set name [$net getName]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set row [list $name [string tolower [$net getSigType]] $pins]
  lappend row [format %.4f [dict get $estimate $name placement]]
  lappend row [format %.4f [dict get $estimate $name global]]
  lappend row [format %.3f [dict get $estimate $name steiner]]
  lappend row {*}[layer_figures [drt::route_layer_lengths [$net getWire]]]
  lappend row {*}[layer_figures [grt::route_layer_lengths $net]]
  if {[string first , $name] >= 0} {
    fail "net name $name holds a comma"
  }
  puts $table [join $row ,]
}
close $table
puts "nets: [llength $nets] routed signal and clock nets written to $out/nets.csv"

# Named nets
# The two bank 9 read outputs over the macro's capacitance limit and the
# net of the register with the worst slew in sign-off.
set named {
  bank9_dout1_10 {u_linebuf/bank_macro\[9\].u_bank/u_macro} dout1[10]
  bank9_dout1_5  {u_linebuf/bank_macro\[9\].u_bank/u_macro} dout1[5]
  alpha46_d      {u_regs/alpha\[46\]$_SDFF_PP0_}             D
}
set table [open $out/named.csv w]
puts $table "label,net"
foreach {label inst_name pin_name} $named {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "no net on $inst_name/$pin_name"
  }
  puts $table "$label,[[$iterm getNet] getName]"
}
close $table

# Fit
set fit [list python3 $root/scripts/correlate_rc.py --rc-dir $out --spef-dir $::env(RDN_SPEF_DIR) \
  --database $::env(RDN_ODB) --run $::env(RDN_RUN)]
if {[catch {exec {*}$fit >@ stdout 2>@ stderr}]} {
  fail "scripts/correlate_rc.py failed"
}
