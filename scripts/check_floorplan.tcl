# Floorplan and scan check on the placed database and the flow settings.
# RDN_PLACED_ODB names the placed database. Utilization is judged on the
# floorplan database (RDN_FLOORPLAN_ODB, default floorplan.odb beside the
# placed one), before placement adds buffers. With RDN_CHECK_STAGE =
# floorplan, RDN_PLACED_ODB may name the floorplan database itself, and the
# fences, the ECO region's free space and the scan chains, which the
# placement stage makes, are reported as not judged.

set root [file normalize [file join [file dirname [info script]] ..]]
set ::env(RDN_ROOT) $root
source $root/flow/settings.tcl

set placed $::env(RDN_PLACED_ODB)
if {[info exists ::env(RDN_FLOORPLAN_ODB)]} {
  set floorplan $::env(RDN_FLOORPLAN_ODB)
} else {
  set floorplan [file join [file dirname $placed] floorplan.odb]
}
foreach file [list $placed $floorplan] {
  if {![file exists $file]} {
    puts "FAIL: no database $file"
    puts "0 passed, 1 failed"
    exit 1
  }
}

set passed 0
set failed 0
set at_floorplan [expr {[info exists ::env(RDN_CHECK_STAGE)] && $::env(RDN_CHECK_STAGE) eq "floorplan"}]
if {[info exists ::env(RDN_CHECK_STAGE)] && !$at_floorplan} {
  puts "FAIL: RDN_CHECK_STAGE is $::env(RDN_CHECK_STAGE), not floorplan"
  puts "0 passed, 1 failed"
  exit 1
}
proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS: $name ($detail)"
  } else {
    incr ::failed
    puts "FAIL: $name ($detail)"
  }
}

set dbu 1000.0
proc um {value} {
  return [expr {$value / $::dbu}]
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Utilization at the floorplan: cells, taps and macros over the core
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan
set block [[$floorplan_db getChip] getBlock]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [area_of $inst]}]
}
set target $::env(RDN_UTILIZATION)
set utilization [expr {100.0 * $used / $core_area}]
result utilization [expr {abs($utilization - $target) <= 1.5}] \
  [format "%.1f%% at the floorplan, target %s%% within 1.5" $utilization $target]
odb::dbDatabase_destroy $floorplan_db

read_db $placed
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Outline
set aspect [expr {$core_width / $core_height}]
result aspect [expr {abs($aspect - $::env(RDN_ASPECT)) <= 0.05}] \
  [format "core %.2f x %.2f um, %.3f:1, target %s:1 within 0.05" $core_width $core_height $aspect $::env(RDN_ASPECT)]

set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [area_of $inst]}]
}
puts [format "utilization after placement: %.1f%%" [expr {100.0 * $used / ($core_width * $core_height)}]]

# Macros: two rows of five, north row MX and south row R0, banks in
# columns by number (0 and 1 in column 1, 2 to 5 in columns 2 and 3,
# 6 to 9 in columns 4 and 5)
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set path [$inst getName]
  set parent [string range $path 0 [expr {[string last [lindex [split $path "./"] end] $path] - 2}]]
  regexp {.*[^0-9]([0-9]+)} $parent -> bank
  lappend macros [list [scan $bank %d] $inst]
}
set macros [lsort -integer -index 0 $macros]
result "macro count" [expr {[llength $macros] == 10}] "[llength $macros] macros"

set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set xs [lsort -integer -unique [lmap entry $macros {[[lindex $entry 1] getBBox] xMin}]]
set bad {}
foreach entry $macros {
  lassign $entry bank inst
  set box [$inst getBBox]
  set north [expr {[$box yMin] > $middle}]
  set expected [expr {$north ? "MX" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    lappend bad "bank $bank is [$inst getOrient] in the [expr {$north ? "north" : "south"}] row"
  }
  if {$north != ($bank % 2 == 0)} {
    lappend bad "bank $bank is in the wrong row"
  }
  set column [expr {[lsearch $xs [$box xMin]] + 1}]
  if {$column != $bank / 2 + 1} {
    lappend bad "bank $bank is in column $column"
  }
}
result "macro rows and columns" [expr {[llength $xs] == 5 && ![llength $bad]}] \
  [expr {[llength $bad] ? [join $bad "; "] : "5 columns, north MX, south R0"}]

# Channels between the columns, and the outer channels
set spans {}
foreach x $xs {
  foreach entry $macros {
    set box [[lindex $entry 1] getBBox]
    if {[$box xMin] == $x} {
      lappend spans [list [$box xMin] [$box xMax]]
      break
    }
  }
}
set widths {}
lappend widths [um [expr {[lindex $spans 0 0] - [$core xMin]}]]
for {set i 1} {$i < [llength $spans]} {incr i} {
  lappend widths [um [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]]
}
lappend widths [um [expr {[$core xMax] - [lindex $spans end 1]}]]
set bus_ok [expr {[llength $widths] == 6 && [lindex $widths 2] >= $::env(RDN_BUS_CHANNEL_UM) - 1.0}]
result "bus channel" $bus_ok "column channels [join [lmap w $widths {format %.2f $w}] {, }] um"

# Outer channels and the band between the rows
# The rows are snapped to the 6.9 um global-route tile, so each outer
# channel may be up to half a tile off the setting.
set south_top [$core yMin]
set north_bottom [$core yMax]
set south_bottom [$core yMax]
set north_top [$core yMin]
foreach entry $macros {
  set box [[lindex $entry 1] getBBox]
  if {[$box yMin] > $middle} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
    set north_top [expr {max($north_top, [$box yMax])}]
  } else {
    set south_bottom [expr {min($south_bottom, [$box yMin])}]
    set south_top [expr {max($south_top, [$box yMax])}]
  }
}
set outer_south [um [expr {$south_bottom - [$core yMin]}]]
set outer_north [um [expr {[$core yMax] - $north_top}]]
set band [um [expr {$north_bottom - $south_top}]]
set outer_ok [expr {abs($outer_south - $::env(RDN_OUTER_CHANNEL_UM)) <= 3.45 &&
  abs($outer_north - $::env(RDN_OUTER_CHANNEL_UM)) <= 3.45}]
result "outer channels" $outer_ok \
  [format "south %.2f um, north %.2f um, setting %s um, band %.2f um between the rows" \
    $outer_south $outer_north $::env(RDN_OUTER_CHANNEL_UM) $band]

# Keep-outs: a halo on every macro, no row and no cell inside it
set halo [expr {round($::env(RDN_MACRO_HALO_UM) * [$block getDbUnitsPerMicron])}]
set bad {}
foreach entry $macros {
  lassign $entry bank inst
  set box [$inst getBBox]
  set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  lassign $keepout x0 y0 x1 y1
  set own [$inst getHalo]
  if {$own eq "NULL" || [$own xMin] < $halo || [$own yMin] < $halo || [$own xMax] < $halo || [$own yMax] < $halo} {
    lappend bad "bank $bank has no halo of $::env(RDN_MACRO_HALO_UM) um"
  }
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
      lappend bad "row [$row getName] runs into bank $bank"
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set c [$inst getBBox]
  foreach entry $macros {
    set box [[lindex $entry 1] getBBox]
    if {[$c xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$c xMax] &&
        [$c yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$c yMax]} {
      lappend bad "cell [$inst getName] lies in the keep-out of bank [lindex $entry 0]"
    }
  }
  if {[llength $bad] > 20} break
}
result keep-outs [expr {![llength $bad]}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 9] "; "] : "halo $::env(RDN_MACRO_HALO_UM) um on each macro"}]

if {$at_floorplan} {
  puts "NOT JUDGED: fences and ECO space (made by the placement stage)"
} else {
# Fences: read capture at each bank, and the ECO region with its free space
set regions {}
foreach region [$block getRegions] {
  dict set regions [$region getName] $region
}
set missing {}
foreach name [concat [lmap bank {0 1 2 3 4 5 6 7 8 9} {string cat read_capture_ $bank}] eco_decode] {
  if {![dict exists $regions $name]} {
    lappend missing $name
  }
}
result fences [expr {![llength $missing]}] \
  [expr {[llength $missing] ? "missing [join $missing {, }]" : "[dict size $regions] regions"}]

if {[dict exists $regions eco_decode]} {
  set region [dict get $regions eco_decode]
  set box_area 0.0
  set used 0.0
  foreach box [$region getBoundaries] {
    set box_area [expr {$box_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
    foreach inst [$block getInsts] {
      set c [$inst getBBox]
      if {[$c xMin] >= [$box xMin] && [$c xMax] <= [$box xMax] && [$c yMin] >= [$box yMin] && [$c yMax] <= [$box yMax]} {
        set used [expr {$used + [area_of $inst]}]
      }
    }
  }
  set free [expr {1.0 - $used / $box_area}]
  result "ECO space" [expr {$free >= $::env(RDN_ECO_SPARE)}] \
    [format "%.0f%% of %.0f um2 free beside the group B decode, at least %.0f%%" \
      [expr {100 * $free}] $box_area [expr {100 * $::env(RDN_ECO_SPARE)}]]
} else {
  result "ECO space" 0 "no eco_decode region"
}
}

# Pins by edge: control, clock and register bus north, pixel input and scan
# inputs west, pixel output and scan outputs east, nothing south
proc expected_edge {name} {
  switch -glob -- $name {
    s_axis_* - scan_in* { return west }
    m_axis_* - scan_out* { return east }
    default { return north }
  }
}
set bad {}
set south 0
set tolerance [expr {[$block getDbUnitsPerMicron] * 2}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend bad "$name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge inside
  if {$cy >= [$die yMax] - $tolerance} {
    set edge north
  } elseif {$cy <= [$die yMin] + $tolerance} {
    set edge south
    incr south
  } elseif {$cx <= [$die xMin] + $tolerance} {
    set edge west
  } elseif {$cx >= [$die xMax] - $tolerance} {
    set edge east
  }
  if {$edge ne [expected_edge $name]} {
    lappend bad "$name on the $edge edge"
  }
}
result "pin edges" [expr {![llength $bad]}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 9] "; "] : "[llength [$block getBTerms]] pins, none south"}]

# Scan: every flop is a scan flop (clock gates aside)
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[$inst findITerm GCLK] ne "NULL"} continue
  if {[$inst findITerm SCD] eq "NULL"} {
    lappend plain "[$inst getName] ([$master getName])"
  } else {
    incr scan
  }
}
result "scan flops" [expr {![llength $plain] && $scan > 0}] \
  [expr {[llength $plain] ? "[llength $plain] plain flops: [join [lrange $plain 0 4] {; }]" : "$scan scan flops"}]

if {$at_floorplan} {
  puts "NOT JUDGED: scan chains (stitched by the placement stage)"
} else {
# Chains: scan_out[i] traced back through buffers and scan inputs must
# reach scan_in[i], and every scan flop must lie on exactly one chain
proc chain_driver {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} $master]} {
      return $driver
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
  }
  return "NULL"
}

proc chain_source {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
  }
  return ""
}

set bad {}
set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    lappend bad "no port scan_out\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set source ""
  while {1} {
    set driver [chain_driver $net]
    if {$driver eq "NULL"} {
      set source [chain_source $net]
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] eq "NULL"} {
      set source "[$inst getName] ([[$inst getMaster] getName])"
      break
    }
    if {[dict exists $on_chain [$inst getName]]} {
      set source "a loop at [$inst getName]"
      break
    }
    dict set on_chain [$inst getName] $chain
    incr length
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL"} {
      set source "an open scan input at [$inst getName]"
      break
    }
  }
  lappend lengths $length
  if {$source ne "scan_in\[$chain\]"} {
    lappend bad "scan_out\[$chain\] reaches $source after $length flops"
  }
}
if {[dict size $on_chain] != $scan} {
  lappend bad "[expr {$scan - [dict size $on_chain]}] scan flops on no chain"
}
result "scan chains" [expr {![llength $bad]}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "8 chains of [join $lengths {, }] flops"}]
}

# Routing layers: signals on met1 to met4 in the settings and in the database
set layers {met1 met2 met3 met4}
set bad {}
foreach setting {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  if {![info exists ::env($setting)] || $::env($setting) ni $layers} {
    lappend bad "$setting is [expr {[info exists ::env($setting)] ? $::env($setting) : {unset}}]"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        lappend bad "pin [$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] ni $layers} {
      lappend bad "net [$net getName] on [[$shape getTechLayer] getName]"
      break
    }
  }
}
result "routing layers" [expr {![llength $bad]}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 9] "; "] : "signals on met1 to met4"}]

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
