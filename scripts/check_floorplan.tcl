# Floorplan and scan check on the placed database and the flow settings.
# RDN_PLACED_ODB names the placed database. Utilization is judged on the
# floorplan database (RDN_FLOORPLAN_ODB, default floorplan.odb beside the
# placed one), before placement adds buffers. With RDN_CHECK_STAGE =
# floorplan, RDN_PLACED_ODB may name the floorplan database itself, and the
# fences, the ECO region's free space, the scan chains and the spare cells,
# which the placement stage makes, are reported as not judged.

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

# Spare cells of revision A
if {![info exists ::env(RDN_SPARE_TCL)] || $::env(RDN_SPARE_TCL) eq ""} {
  puts "NOT REQUIRED: spare cells (the level has none)"
} elseif {$at_floorplan} {
  puts "NOT JUDGED: spare cells (made by the placement stage)"
} else {
source $root/flow/eco_common.tcl
set kit sky130_fd_sc_hd__

# Stock of a group, as flow/spares.tcl makes it
set logic_stock {
  nand2_2 4 nor2_2 2 inv_2 2 a21oi_2 2 o21ai_2 2 mux2_1 1 xor2_1 1
  buf_2 1 buf_4 2 buf_8 1 dlygate4sd3_1 2 diode_2 3 sdfxtp_1 1
}
set mouth_stock [dict merge $logic_stock {buf_2 2 buf_16 2}]

proc setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

proc is_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__sdfxtp_[0-9]+$} [[$inst getMaster] getName]]
}

proc listed {items} {
  set shown [join [lrange $items 0 5] "; "]
  if {[llength $items] > 6} {
    append shown "; [expr {[llength $items] - 6}] more"
  }
  return $shown
}

# Settings
# Channel 2's south mouth is the ECO region with the channel groups below
# it, so that mouth gets no group of its own.
set bad {}
set groups {}
foreach {name kind} {RDN_SPARE_ECO_GROUPS eco RDN_SPARE_CHANNEL_GROUPS channel} {
  set count [setting $name]
  if {![string is integer -strict $count] || $count < 1} {
    lappend bad "$name is \"$count\""
    continue
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend groups $kind$index
  }
}
for {set channel_index 0} {$channel_index <= 5} {incr channel_index} {
  foreach side {s n} {
    if {"$channel_index$side" ne "2s"} {
      lappend groups mouth$channel_index$side
    }
  }
}
set grid [setting RDN_SPARE_GRID]
if {[llength $grid] != 2 || ![string is integer -strict [lindex $grid 0]] || ![string is integer -strict [lindex $grid 1]]
    || [lindex $grid 0] < 1 || [lindex $grid 1] < 1} {
  lappend bad "RDN_SPARE_GRID is \"$grid\""
} else {
  for {set column 0} {$column < [lindex $grid 0]} {incr column} {
    for {set row 0} {$row < [lindex $grid 1]} {incr row} {
      lappend groups grid${column}_$row
    }
  }
}
set gate_names {eco}
foreach name [setting RDN_SPARE_GATE_MOUTHS] {
  if {![string match mouth* $name] || $name ni $groups} {
    lappend bad "RDN_SPARE_GATE_MOUTHS names $name, no mouth group"
  }
  lappend gate_names $name
}
if {[llength $gate_names] < 2} {
  lappend bad "RDN_SPARE_GATE_MOUTHS is empty"
}
set need [setting RDN_SPARE_NEED]
if {[catch {llength $need} size] || !$size || $size % 2} {
  lappend bad "RDN_SPARE_NEED is \"$need\""
  set need {}
}
foreach {type count} $need {
  if {![dict exists $mouth_stock $type] || ![string is integer -strict $count] || $count < 1} {
    lappend bad "RDN_SPARE_NEED has \"$type $count\""
  }
}
result "spare settings" [expr {![llength $bad]}] \
  [expr {[llength $bad] ? [listed $bad] : "[llength $groups] groups, [llength $gate_names] gates, need of [expr {[llength $need] / 2}] types"}]

# Spares by name
# The flops are left free, so placement's repair may size them up
# (sdfxtp_2, sdfxtp_4). They keep their names.
set members [dict create]
set types [dict create]
set ties [dict create]
set gates [dict create]
set strays {}
set resized {}
set group_pattern {eco[0-9]+|channel[0-9]+|mouth[0-5][sn]|grid[0-9]+_[0-9]+}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set master [[$inst getMaster] getName]
  set cell [string range $master [string length $kit] end]
  if {[regexp {^spare_gate_(.+)$} $name -> gate] && $cell eq "sdlclkp_4"} {
    dict set gates $gate $inst
  } elseif {[regexp "^spare_($group_pattern)_tie\$" $name -> group] && $cell eq "conb_1"} {
    dict set ties $group $inst
  } elseif {[regexp "^spare_($group_pattern)_(.+)_\[0-9\]+\$" $name -> group type]
      && ($type eq $cell || ($type eq "sdfxtp_1" && [is_flop $inst]))} {
    dict lappend members $group $inst
    dict set types $name $type
    if {$type ne $cell} {
      lappend resized $name
    }
  } else {
    lappend strays "$name ($master)"
  }
}

# Groups and their stock
set bad [lmap stray $strays {string cat "unknown spare " $stray}]
set total [llength $strays]
foreach group $groups {
  if {![dict exists $ties $group]} {
    lappend bad "spare_${group}_tie missing"
  }
  set names {}
  if {[dict exists $members $group]} {
    set names [lmap inst [dict get $members $group] {$inst getName}]
  }
  set group_stock [expr {[string match mouth* $group] ? $mouth_stock : $logic_stock}]
  set expected {}
  dict for {type count} $group_stock {
    for {set index 0} {$index < $count} {incr index} {
      lappend expected spare_${group}_${type}_$index
    }
  }
  foreach name $expected {
    if {$name ni $names} {
      lappend bad "$name missing"
    }
  }
  foreach name $names {
    if {$name ni $expected} {
      lappend bad "$name is beyond the stock"
    }
  }
}
foreach group [lsort -unique [concat [dict keys $members] [dict keys $ties]]] {
  if {$group ni $groups} {
    lappend bad "group $group is not in the settings"
  }
}
foreach gate $gate_names {
  if {![dict exists $gates $gate]} {
    lappend bad "spare_gate_$gate missing"
  }
}
foreach gate [dict keys $gates] {
  if {$gate ni $gate_names} {
    lappend bad "spare_gate_$gate is not in the settings"
  }
}
set grid_count 0
dict for {group insts} $members {
  incr total [llength $insts]
  if {[string match grid* $group]} {
    incr grid_count [expr {[llength $insts] + [dict exists $ties $group]}]
  }
}
incr total [expr {[dict size $ties] + [dict size $gates]}]
result "spare groups" [expr {![llength $bad]}] \
  [expr {[llength $bad] ? [listed $bad] : "[llength $groups] groups, each with its tie and its full stock, [llength $resized] flops sized up"}]

set standard 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![[$inst getMaster] isBlock] && ![string match *WELLTAP $type] && ![string match *SPACER $type] && ![string match ENDCAP* $type]} {
    incr standard
  }
}
puts [format "spare cells: %d in %d groups and %d gates, %d of them in the grid (%.2f%% of %d standard cells)" \
  $total [dict size $ties] [dict size $gates] $grid_count [expr {100.0 * $grid_count / $standard}] $standard]

# Places: the ECO groups in the region, the channel groups in channel 2
# below it, each mouth group in its channel and within 20 um of the band
# edge, where the ECO's taps land, and the grid in the band
set region [$block findRegion eco_decode]
set region_areas {}
if {$region ne "NULL"} {
  set region_areas [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
}
set region_bottom [expr {[llength $region_areas] ? [tcl::mathfunc::min {*}[lmap area $region_areas {lindex $area 1}]] : [$core yMin]}]
set channel_areas [allowed_areas $block]
set channel_edges [list [$core xMin]]
foreach span $spans {
  lappend channel_edges {*}$span
}
lappend channel_edges [$core xMax]
set mouth_reach [expr {round(20 * $dbu)}]

set bad {}
if {$region eq "NULL"} {
  lappend bad "no eco_decode region"
}
set stock [dict create]
foreach group $groups {
  if {![dict exists $members $group]} continue
  set insts [dict get $members $group]
  if {[dict exists $ties $group]} {
    lappend insts [dict get $ties $group]
  }
  set outside {}
  set nearest {}
  foreach inst $insts {
    set box [$inst getBBox]
    if {[string match eco* $group]} {
      set inside [expr {[inside_area $box $region_areas] && [$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "eco_decode"}]
    } elseif {[string match grid* $group]} {
      set inside [expr {[$box yMin] >= $south_top && [$box yMax] <= $north_bottom}]
    } else {
      if {[string match channel* $group]} {
        set channel_index 2
        set north 0
      } else {
        set channel_index [string index $group 5]
        set north [expr {[string index $group 6] eq "n"}]
      }
      set west [lindex $channel_edges [expr {2 * $channel_index}]]
      set east [lindex $channel_edges [expr {2 * $channel_index + 1}]]
      set inside [expr {[inside_area $box $channel_areas] && [$box xMin] >= $west && [$box xMax] <= $east}]
      if {$north} {
        set inside [expr {$inside && [$box yMin] >= $north_bottom && [$box yMax] <= $north_top}]
        lappend nearest [expr {[$box yMin] - $north_bottom}]
      } else {
        set inside [expr {$inside && [$box yMin] >= $south_bottom && [$box yMax] <= $south_top}]
        lappend nearest [expr {$south_top - [$box yMax]}]
      }
      if {[string match channel* $group]} {
        set inside [expr {$inside && [$box yMax] <= $region_bottom}]
      }
    }
    if {!$inside} {
      lappend outside [$inst getName]
    } elseif {![string match grid* $group] && [dict exists $types [$inst getName]]} {
      dict incr stock [dict get $types [$inst getName]]
    }
  }
  if {[llength $outside]} {
    lappend bad "[llength $outside] cells of $group outside its area ([lindex $outside 0])"
  }
  if {[string match mouth* $group] && [llength $nearest] && [tcl::mathfunc::min {*}$nearest] > $mouth_reach} {
    lappend bad [format "%s begins %.1f um from the band edge" $group [um [tcl::mathfunc::min {*}$nearest]]]
  }
}
result "spare places" [expr {![llength $bad]}] \
  [expr {[llength $bad] ? [listed $bad] : "ECO region, channel 2 below it, [llength [lsearch -all $groups mouth*]] mouths within 20 um of the band edge, grid in the band"}]

# Stock in the ECO area against the mapped need
set bad {}
set shown {}
foreach {type count} $need {
  set held [expr {[dict exists $stock $type] ? [dict get $stock $type] : 0}]
  lappend shown "$type $held ([expr {2 * $count}])"
  if {$held < 2 * $count} {
    lappend bad "$type $held, need twice $count"
  }
}
if {![llength $need]} {
  lappend bad "no mapped need"
}
result "spare stock" [expr {![llength $bad]}] \
  [expr {[llength $bad] ? [listed $bad] : "ECO area against twice the mapped need: [join $shown {, }]"}]

# dont_touch on every spare but the flops and gates, which the tree builder
# must be free to clock, and on every group's low net
set bad {}
set fixed 0
set free 0
dict for {group insts} $members {
  foreach inst $insts {
    set flop [is_flop $inst]
    if {$flop && [$inst isDoNotTouch]} {
      lappend bad "flop [$inst getName] is dont_touch"
    } elseif {!$flop && ![$inst isDoNotTouch]} {
      lappend bad "[$inst getName] is not dont_touch"
    }
    if {$flop} {
      incr free
    } else {
      incr fixed
    }
  }
}
dict for {group inst} $ties {
  if {![$inst isDoNotTouch]} {
    lappend bad "[$inst getName] is not dont_touch"
  }
  incr fixed
  set low [$block findNet spare_${group}_low]
  if {$low ne "NULL" && ![$low isDoNotTouch]} {
    lappend bad "net spare_${group}_low is not dont_touch"
  }
}
dict for {gate inst} $gates {
  if {[$inst isDoNotTouch]} {
    lappend bad "[$inst getName] is dont_touch"
  }
  incr free
}

result "spare dont_touch" [expr {![llength $bad] && $fixed > 0}] \
  [expr {[llength $bad] ? [listed $bad] : "$fixed cells fixed, $free flops and gates free"}]

proc net_name {iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "no net"
  }
  return [[$iterm getNet] getName]
}

# Tied inputs: each group's low net is driven by its own tie cell's LO and
# holds only that group's inputs
set bad {}
set tied 0
foreach group $groups {
  set low [$block findNet spare_${group}_low]
  if {$low eq "NULL"} {
    lappend bad "no net spare_${group}_low"
    continue
  }
  set drivers {}
  foreach iterm [$low getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  if {$drivers ne [list spare_${group}_tie/LO] || [llength [$low getBTerms]]} {
    lappend bad "spare_${group}_low is driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}]"
  }
  set insts [expr {[dict exists $members $group] ? [dict get $members $group] : {}}]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {[is_flop $inst] && $pin ne "D"} continue
      if {[$iterm getNet] ne $low} {
        lappend bad "[$inst getName]/$pin is on [expr {[$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}]"
      } else {
        incr tied
      }
    }
  }
  foreach iterm [$low getITerms] {
    if {[$iterm isOutputSignal]} continue
    set name [[$iterm getInst] getName]
    if {![string match spare_${group}_* $name] && ![string match spare_gate_* $name]} {
      lappend bad "spare_${group}_low also holds $name/[[$iterm getMTerm] getName]"
    }
  }
}
# A gate's enable is the Q of the spare flop of the group that it stands
# in, whose D is on that group's low net, so the gate closes itself.
dict for {gate inst} $gates {
  set net [[$inst findITerm GATE] getNet]
  set group [expr {$gate eq "eco" ? "eco0" : $gate}]
  set flop [$block findInst spare_${group}_sdfxtp_1_0]
  # Placement's repair may buffer the enable where the flop's Q also
  # drives a far scan input.
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^sky130_fd_sc_hd__buf_[0-9]+$} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  if {$flop eq "NULL" || $net eq "NULL" || [[$flop findITerm Q] getNet] ne $net} {
    lappend bad "spare_gate_$gate/GATE is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not the Q of spare_${group}_sdfxtp_1_0"
  } else {
    incr tied
  }
}
result "spare ties" [expr {![llength $bad] && $tied > 0}] \
  [expr {[llength $bad] ? [listed $bad] : "$tied inputs on their groups' low nets, each driven by its own conb_1"}]

# Scan enable, through the buffers that placement's repair may add
proc on_port {net port} {
  set seen {}
  while {$net ne "NULL" && [$net getName] ni $seen} {
    lappend seen [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port && [$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Spare flops
# Those of the ECO region and the channel are clocked by the region's own
# gate, so that using one rewires nothing outside the ECO area.
set gate_nets [dict create]
dict for {gate inst} $gates {
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    dict set gate_nets [$net getName] $gate
  }
}
set bad {}
set flops 0
dict for {group insts} $members {
  foreach inst $insts {
    if {![is_flop $inst]} continue
    incr flops
    set name [$inst getName]
    if {![on_port [[$inst findITerm SCE] getNet] scan_en]} {
      lappend bad "$name/SCE is on [net_name [$inst findITerm SCE]]"
    }
    if {[[$inst findITerm SCD] getNet] eq "NULL" || [[$inst findITerm Q] getNet] eq "NULL" || ![dict exists $on_chain $name]} {
      lappend bad "$name is on no chain (SCD [net_name [$inst findITerm SCD]], Q [net_name [$inst findITerm Q]])"
    }
    set clock [net_name [$inst findITerm CLK]]
    set driver [expr {[dict exists $gate_nets $clock] ? [dict get $gate_nets $clock] : ""}]
    if {$driver eq "" || ([regexp {^(eco|channel)} $group] != ($driver eq "eco"))} {
      lappend bad "$name/CLK is on $clock"
    }
  }
}
result "spare flops" [expr {![llength $bad] && $flops > 0}] \
  [expr {[llength $bad] ? [listed $bad] : "$flops flops on scan_en and in the chains, clocked by the spare gates"}]

# Spare gates
set bad {}
dict for {gate inst} $gates {
  set name [$inst getName]
  if {![on_port [[$inst findITerm SCE] getNet] scan_en]} {
    lappend bad "$name/SCE is on [net_name [$inst findITerm SCE]]"
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || ([$clock getFirstOutput] eq "NULL" && ![llength [$clock getBTerms]])} {
    lappend bad "$name/CLK is not driven"
  }
  if {![inside_area [$inst getBBox] [concat $region_areas $channel_areas]]} {
    lappend bad "$name lies outside the ECO region and the channels"
  }
}
result "spare gates" [expr {![llength $bad] && [dict size $gates] > 0}] \
  [expr {[llength $bad] ? [listed $bad] : "[dict size $gates] gates on scan_en and clocked, in the ECO region or a channel"}]

# Unused outputs
set bad {}
set outputs 0
set insts [dict values $ties]
foreach group_insts [dict values $members] {
  lappend insts {*}$group_insts
}
foreach inst $insts {
  if {[is_flop $inst]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] getName] eq "${kit}conb_1" && $pin eq "LO"} continue
    set net [$iterm getNet]
    set expected [$inst getName]_$pin
    if {$net eq "NULL"} {
      lappend bad "$expected missing"
    } elseif {[$net getName] ne $expected || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
      lappend bad "[$inst getName]/$pin on [$net getName] with [llength [$net getITerms]] pins"
    } else {
      incr outputs
    }
  }
}
result "spare outputs" [expr {![llength $bad] && $outputs > 0}] \
  [expr {[llength $bad] ? [listed $bad] : "$outputs outputs on one-pin nets"}]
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
