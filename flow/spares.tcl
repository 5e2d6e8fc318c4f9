# Spare cells of revision A, made after global placement and before the
# scan chains are stitched (floorplan note, spare cells)

global block dbu kit bin occupied spare_lows spare_boxes spare_flops spare_fixed spare_stats

set kit sky130_fd_sc_hd__
set logic_cells {
  nand2_2 4 nor2_2 2 inv_2 2 a21oi_2 2 o21ai_2 2 mux2_1 1 xor2_1 1
  buf_2 1 buf_4 2 buf_8 1 dlygate4sd3_1 2 diode_2 3 sdfxtp_1 1
}
set mouth_cells {buf_16 2 buf_2 1}
set eco_groups $::env(RDN_SPARE_ECO_GROUPS)
set channel_groups $::env(RDN_SPARE_CHANNEL_GROUPS)
lassign $::env(RDN_SPARE_GRID) grid_columns grid_rows
set gate_mouths $::env(RDN_SPARE_GATE_MOUTHS)

proc master {name} {
  set found [[ord::get_db] findMaster $::kit$name]
  if {$found eq "NULL"} {
    error "spares: no cell $::kit$name"
  }
  return $found
}

proc sites {name} {
  return [expr {int(round([um [[master $name] getWidth]] / $::site_width))}]
}

proc group_sites {cells} {
  set total [expr {[sites conb_1] + 2}]
  foreach {name count} $cells {
    incr total [expr {$count * ([sites $name] + 1)}]
  }
  return $total
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "spares: net $name exists already"
  }
  return $net
}

# A site-aligned box of the given width and enough rows for the cells at
# the given fill, from a corner and growing up or down
proc group_box {x0 x1 y_edge direction cells fill} {
  set x0 [expr {$::core_x0 + $::site_width * ceil(($x0 - $::core_x0) / $::site_width)}]
  set x1 [expr {$::core_x0 + $::site_width * floor(($x1 - $::core_x0) / $::site_width)}]
  set per_row [expr {int(($x1 - $x0) / $::site_width)}]
  set rows [expr {int(ceil([group_sites $cells] / ($per_row * $fill)))}]
  set height [expr {$rows * $::row_height}]
  if {$direction eq "up"} {
    set y0 [expr {$::core_y0 + $::row_height * ceil(($y_edge - $::core_y0) / $::row_height - 1e-6)}]
  } else {
    set y0 [expr {$::core_y0 + $::row_height * floor(($y_edge - $::core_y0) / $::row_height + 1e-6) - $height}]
  }
  return [list $x0 $y0 $x1 [expr {$y0 + $height}]]
}

proc row_orient {y} {
  foreach row [$::block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {abs([um $row_y] - $y) < 0.01} {
      return [$row getOrient]
    }
  }
  error "spares: no row at y = $y"
}

# One group: cells laid out row by row across its box, a site apart so the
# detailed placer moves them little, inputs on the group's own tie low and
# every output on a net of its own for its met1 stub
proc make_group {name cells box {members ""}} {
  lassign $box x0 y0 x1 y1
  set tie [odb::dbInst_create $::block [master conb_1] spare_${name}_tie]
  set low [new_net spare_${name}_low]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect [new_net spare_${name}_tie_HI]
  set placed [list $tie]
  set flops {}
  set counts [dict create]
  foreach {cell count} $cells {
    for {set repeat 0} {$repeat < $count} {incr repeat} {
      set index [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
      dict set counts $cell [expr {$index + 1}]
      set inst [odb::dbInst_create $::block [master $cell] spare_${name}_${cell}_$index]
      lappend placed $inst
      dict incr ::spare_stats $cell
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {$cell eq "sdfxtp_1"} {
          switch $pin {
            D {$iterm connect $low}
            SCE {$iterm connect [[$::block findBTerm scan_en] getNet]}
          }
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect [new_net spare_${name}_${cell}_${index}_$pin]
        } else {
          $iterm connect $low
        }
      }
      if {$cell eq "sdfxtp_1"} {
        lappend flops $inst
      }
    }
  }
  dict incr ::spare_stats conb_1
  set x $x0
  set y $y0
  foreach inst $placed {
    set width [um [[$inst getMaster] getWidth]]
    if {$x + $width > $x1 + 1e-6} {
      set x $x0
      set y [expr {$y + $::row_height}]
      if {$y + $::row_height > $y1 + 1e-6} {
        error "spares: group $name does not fit its box $box"
      }
    }
    $inst setOrient [row_orient $y]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    if {$members ne ""} {
      $members addInst $inst
    }
    set x [expr {$x + $width + $::site_width}]
  }
  lappend ::spare_fixed {*}[lmap inst $placed {expr {$inst in $flops ? [continue] : $inst}}]
  lappend ::spare_flops {*}[lmap flop $flops {list $flop $name}]
  set ::spare_lows($name) $low
  set ::spare_boxes($name) $box
  puts [format "spares: group %s, %d cells in %.2f x %.2f um at (%.2f, %.2f)" $name [llength $placed] \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]
  return $box
}

# Spare clock gate
# Its enable is the Q of the spare flop of the group it stands in, which that
# gate clocks and whose D is tied low, so the gate closes at the first clock
# edge and stays closed in function, and its test enable is on scan_en, so
# the flops shift. With the enable tied straight low, STA took the gated
# clock as a constant, the spare flops had no clock in either mode, and the
# scan inputs that they drive were left unconstrained. An enable flop of
# its own on the root clock made the tree worse (trial 50c).
proc make_gate {name group x y {members ""}} {
  set scan_enable [[$::block findBTerm scan_en] getNet]
  set flop [$::block findInst spare_${group}_sdfxtp_1_0]
  if {$flop eq "NULL"} {
    error "spares: group $group has no flop for the enable of gate $name"
  }
  set enable [new_net spare_gate_${name}_enable]
  set gate [odb::dbInst_create $::block [master sdlclkp_4] spare_gate_$name]
  [$flop findITerm Q] connect $enable
  [$gate findITerm CLK] connect [[$::block findBTerm clk] getNet]
  [$gate findITerm GATE] connect $enable
  [$gate findITerm SCE] connect $scan_enable
  [$gate findITerm GCLK] connect [new_net spare_gate_${name}_clk]
  set x [expr {$::core_x0 + $::site_width * round(($x - $::core_x0) / $::site_width)}]
  $gate setOrient [row_orient $y]
  $gate setLocation [dbu $x] [dbu $y]
  $gate setPlacementStatus PLACED
  if {$members ne ""} {
    $members addInst $gate
  }
  dict incr ::spare_stats sdlclkp_4
  return $gate
}

# Occupancy of the globally placed cells in 10 um bins
set bin 10.0
array set occupied {}
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock]} continue
  lassign [$inst getLocation] x y
  set key [expr {int([um $x] / $bin)}],[expr {int([um $y] / $bin)}]
  if {![info exists occupied($key)]} {
    set occupied($key) 0.0
  }
  set occupied($key) [expr {$occupied($key) + [um [$cell getWidth]] * [um [$cell getHeight]]}]
}

proc box_load {box} {
  lassign $box x0 y0 x1 y1
  set load 0.0
  for {set i [expr {int($x0 / $::bin)}]} {$i <= int($x1 / $::bin)} {incr i} {
    for {set j [expr {int($y0 / $::bin)}]} {$j <= int($y1 / $::bin)} {incr j} {
      if {[info exists ::occupied($i,$j)]} {
        set load [expr {$load + $::occupied($i,$j)}]
      }
    }
  }
  return $load
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

set fence_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fence_boxes [list [expr {[um [$box xMin]] - 10}] [expr {[um [$box yMin]] - 10}] \
      [expr {[um [$box xMax]] + 10}] [expr {[um [$box yMax]] + 10}]]
  }
}

set spare_stats [dict create]
set spare_flops {}
set spare_fixed {}

# ECO region: groups along its top rows, in the fence
set eco_region [$block findRegion eco_decode]
set eco_members [$block findGroup eco_decode]
if {$eco_region eq "NULL" || $eco_members eq "NULL"} {
  error "spares: no ECO region eco_decode"
}
set region_box [lindex [$eco_region getBoundaries] 0]
set region_x0 [um [$region_box xMin]]
set region_x1 [um [$region_box xMax]]
set region_y0 [um [$region_box yMin]]
set region_y1 [um [$region_box yMax]]
set region_width [expr {($region_x1 - $region_x0) / $eco_groups}]
for {set index 0} {$index < $eco_groups} {incr index} {
  set x0 [expr {$region_x0 + $index * $region_width}]
  make_group eco$index $logic_cells \
    [group_box $x0 [expr {$x0 + $region_width}] $region_y1 down $logic_cells 0.9] $eco_members
}
set gate_y [expr {$region_y1 - 5 * $row_height}]
set gate_y [expr {$core_y0 + $row_height * round(($gate_y - $core_y0) / $row_height)}]
set eco_gate [make_gate eco eco0 [expr {($region_x0 + $region_x1) / 2}] $gate_y $eco_members]

# Channel beside banks 3 and 5, below the region
lassign [channel_span 2] west east
set y $region_y0
for {set index 0} {$index < $channel_groups} {incr index} {
  set box [group_box [expr {$west + $halo}] [expr {$east - $halo}] $y down $logic_cells 0.7]
  make_group channel$index $logic_cells $box
  set y [lindex $box 1]
}

# Band-edge mouths of the other channels, where the ECO's taps of far
# drivers land: the tap rule's point lies 20 um inside the channel from
# the band edge, so each group fills the channel's end rows.
set mouth_list {}
for {set channel_index 0} {$channel_index <= 5} {incr channel_index} {
  lassign [channel_span $channel_index] west east
  set west [expr {$channel_index == 0 ? $west : $west + $halo}]
  set east [expr {$channel_index == 5 ? $east : $east - $halo}]
  foreach side {south north} {
    if {$channel_index == 2 && $side eq "south"} continue
    set cells [concat $logic_cells $mouth_cells]
    if {$side eq "south"} {
      set box [group_box $west $east [expr {$south_top - $halo}] down $cells 0.8]
    } else {
      set box [group_box $west $east [expr {$north_y + $halo}] up $cells 0.8]
    }
    set name mouth${channel_index}[string index $side 0]
    make_group $name $cells $box
    lappend mouth_list $name
  }
}

# Sparse grid over the rest of the band, in its emptiest windows
set grid_cells $logic_cells
set grid_width 40.0
set grid_height [expr {$row_height * ceil([group_sites $grid_cells] / (($grid_width / $site_width) * 0.6))}]
set band_y0 [expr {$south_top + $halo + 20.0}]
set band_y1 [expr {$north_y - $halo - 20.0 - $grid_height}]
set taken $fence_boxes
for {set column 0} {$column < $grid_columns} {incr column} {
  for {set row 0} {$row < $grid_rows} {incr row} {
    set center_x [expr {$core_x0 + ($column + 0.5) * $core_width / $grid_columns}]
    set center_y [expr {$band_y0 + ($row + 0.5) * ($band_y1 - $band_y0) / $grid_rows}]
    set best {}
    for {set dx -100.0} {$dx <= 100.0} {set dx [expr {$dx + 10.0}]} {
      for {set dy -60.0} {$dy <= 60.0} {set dy [expr {$dy + 10.0}]} {
        set x0 [expr {$center_x + $dx - $grid_width / 2}]
        set y0 [expr {min(max($center_y + $dy, $band_y0), $band_y1)}]
        set box [list $x0 $y0 [expr {$x0 + $grid_width}] [expr {$y0 + $grid_height}]]
        if {[overlaps $box $taken]} continue
        set load [box_load $box]
        if {![llength $best] || $load < [lindex $best 0]} {
          set best [list $load $x0 $y0]
        }
      }
    }
    if {![llength $best]} {
      error "spares: no free window near grid point ($center_x, $center_y)"
    }
    lassign $best load x0 y0
    set box [group_box $x0 [expr {$x0 + $grid_width}] $y0 up $grid_cells 0.6]
    make_group grid${column}_$row $grid_cells $box
    lappend taken $box
  }
}

# Spare clock gates: the ECO area's flops behind the gate in the region,
# the rest behind the nearest of a few gates at channel mouths
set band_gates {}
foreach name $gate_mouths {
  lassign $spare_boxes($name) x0 y0 x1 y1
  set x [expr {$core_x0 + $site_width * round((($x0 + $x1) / 2 - 9.0 - $core_x0) / $site_width)}]
  set y [expr {[string index $name end] eq "s" ? $y0 - $row_height : $y1}]
  lappend band_gates [list [make_gate $name $name $x $y] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
foreach entry $spare_flops {
  lassign $entry flop group
  if {[string match eco* $group] || [string match channel* $group]} {
    set gate $eco_gate
  } else {
    lassign $spare_boxes($group) x0 y0 x1 y1
    set best {}
    foreach candidate $band_gates {
      lassign $candidate inst gate_x gate_y
      set distance [expr {abs(($x0 + $x1) / 2 - $gate_x) + abs(($y0 + $y1) / 2 - $gate_y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $inst]
      }
    }
    set gate [lindex $best 1]
  }
  [$flop findITerm CLK] connect [[$gate findITerm GCLK] getNet]
}

# Supplies first, since global connections skip dont_touch cells
global_connect
foreach inst $spare_fixed {
  $inst setDoNotTouch 1
}
foreach {group low} [array get spare_lows] {
  $low setDoNotTouch 1
}

set total 0
dict for {cell count} $spare_stats {
  puts [format "spares: %-16s %d" $cell $count]
  incr total $count
}
puts "spares: $total cells, [llength $spare_flops] flops behind [expr {[llength $band_gates] + 1}] gates"
