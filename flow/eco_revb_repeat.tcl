# Repeaters on a revision B ECO's slow nets (RDN_ECO_OUT), run after the
# ECO and before its antenna sessions
#
# The ECO sends a far driver's new loads through a tap at the nearest
# channel point, a buf_16 beside it and a buf_8 in the ECO region. On the
# derivative the unpacker stands by the west pins, so that wire runs about
# 1,470 um from the west column channel to the region, and on revision B of
# run r44's derivative sign-off read 0.580 ns of slew at ss at the receiving
# buffer (u_unpack/eco_330_receive/A, limit 0.5). Here every net that a new
# cell of the ECO drives is read on sign-off's parasitics of the ECO's
# result at ss (RDN_SPEF_DIR), and a net with a load over 90% of the limit
# gets a buf_16 halfway between its driver and its slow loads, at the
# nearest point of the channels or the ECO region. Revision A's nets and
# cells are not touched. The platform's extraction is not used here: it
# rewrites the routed wires into segments that the detailed router then
# refuses (DRT-1010, non-orthogonal wire).

source $::env(RDN_ROOT)/flow/settings.tcl

# Timing view at ss
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(RDN_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib

set out $::env(RDN_ECO_OUT)
read_db $out/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source $::env(RDN_ROOT)/flow/route.tcl
source $::env(RDN_ROOT)/flow/eco_common.tcl
set ::clock_tree_built 1
source $::env(RDN_ROOT)/flow/constraints/rdn_flow.sdc
set spef $::env(RDN_SPEF_DIR)/ss_100C_1v60.spef
if {![file exists $spef]} {
  error "no sign-off parasitics at $spef"
}
read_spef $spef

set region [$block findRegion eco_decode]
if {$region eq "NULL"} {
  error "the database has no ECO region eco_decode"
}
set areas [allowed_areas $block]
foreach box [$region getBoundaries] {
  lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set margin [expr {10 * $dbu}]
set fill_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill_masters [[$inst getMaster] getName]
  }
}
set fill_masters [lsort -unique $fill_masters]

# New cells are those that revision A's database lacks. Revision A's own
# post-route ECO names its cells with an eco prefix too, so names alone do
# not tell them apart.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(RDN_ECO_START)
set start_names {}
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  dict set start_names [$inst getName] 1
}
odb::dbDatabase_destroy $start_db
puts "revision A cells: [dict size $start_names]"

proc added_cell {inst} {
  global start_names
  return [expr {![dict exists $start_names [$inst getName]]}]
}

proc center {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Slow nets that a new cell drives, as net and slow loads
proc slow_nets {limit} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {![added_cell $inst]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[$net isSpecial]} continue
      set slow {}
      set worst 0.0
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        set slew [get_property [sta::find_pin [$load getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $limit} {
          lappend slow $load
        }
      }
      puts [format "  %s: worst load slew %.3f ns" [$net getName] $worst]
      if {[llength $slow]} {
        lappend found [list $net $iterm $slow]
      }
    }
  }
  return $found
}

set limit 0.45
set added {}
set nets [slow_nets $limit]
if {[llength $nets]} {
  remove_fillers
  global_route -start_incremental
  set routed {}
  foreach item $nets {
    lassign $item net driver slow
    lassign [center [list $driver]] x0 y0
    lassign [center $slow] x1 y1
    lassign [nearest_point [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $areas $margin] distance x y
    set name eco_repeat_[llength $added]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 \
      -load_pins [lmap load $slow {sta::find_pin [$load getName]}] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
    set load_net [[lindex $slow 0] getNet]
    set buffer [[$load_net getFirstOutput] getInst]
    lappend added [$buffer getName]
    lappend routed [$net getName] [$load_net getName]
    puts [format "  %s: %d slow loads behind %s at (%.1f, %.1f) um" [$net getName] [llength $slow] \
      [$buffer getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  place_new_cells $added $areas
  foreach name $added {
    if {![inside_area [[$block findInst $name] getBBox] $areas]} {
      error "repeater $name was placed outside the macro channels and the ECO region"
    }
  }
  global_route -end_incremental
  foreach name [lsort -unique $routed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set route_arguments [list -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -output_drc $out/route_repeat_drc.rpt -verbose 1]
  eco_detailed_route $block $route_arguments
  filler_placement $fill_masters
  global_connect
}
puts "revision B repeaters: [llength $added] ($added)"
if {![llength $added]} {
  exit
}

# Results, as the ECO wrote them
check_placement -verbose
write_db $out/final.odb
write_def $out/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/final.v
