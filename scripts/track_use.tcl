# Track use of the band and channels of one database (RDN_ODB)

proc fail {message} {
  puts "FAIL: track use ($message)"
  exit 1
}

if {![info exists ::env(RDN_ODB)] || ![file readable $::env(RDN_ODB)]} {
  fail "no readable database in RDN_ODB"
}
set source wires
if {[info exists ::env(RDN_GUIDES)] && $::env(RDN_GUIDES) ne ""} {
  if {$::env(RDN_GUIDES) eq "odb"} {
    set source odb_guides
  } elseif {[file readable $::env(RDN_GUIDES)]} {
    set source file_guides
  } else {
    fail "RDN_GUIDES is neither odb nor a readable guide file: $::env(RDN_GUIDES)"
  }
}
if {[catch {read_db $::env(RDN_ODB)} message]} {
  fail "cannot read $::env(RDN_ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $::env(RDN_ODB)"
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set root [file normalize [file join [file dirname [info script]] ..]]

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# Routing layers
set layers {met1 met2 met3 met4}
foreach name $layers {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    fail "layer $name missing from the technology"
  }
  set direction($name) [string tolower [$layer getDirection]]
  set pitch($name) [$layer getPitch]
  if {$direction($name) ni {horizontal vertical} || $pitch($name) <= 0} {
    fail "layer $name has no preferred direction or pitch"
  }
}

# Capacity derating as the flow sets it before global routing
set route_tcl [expr {[info exists ::env(RDN_ROUTE_TCL)] ? $::env(RDN_ROUTE_TCL) : "$root/flow/route.tcl"}]
if {![file readable $route_tcl]} {
  fail "no readable $route_tcl"
}
set file [open $route_tcl]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*set_global_routing_layer_adjustment\s+(\S+)\s+([0-9.]+)} $line -> name value]} {
    set adjustment($name) $value
  }
}
close $file
foreach name $layers {
  if {![info exists adjustment($name)]} {
    fail "no layer adjustment for $name in $route_tcl"
  }
}

# Derated tracks across a span of the given length (dbu)
proc tracks {layer length} {
  return [expr {$length / double($::pitch($layer)) * (1.0 - $::adjustment($layer))}]
}

# Outline and g-cell grid
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set grid [$block getGCellGrid]
if {$grid ne "NULL" && [llength [$grid getGridX]] > 1 && [llength [$grid getGridY]] > 1} {
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set grid_note "g-cell grid of the database"
} else {
  # A database before global routing has no grid, so the flow's tile is used.
  set setup_tcl "$root/flow/setup.tcl"
  set tile ""
  if {[file readable $setup_tcl]} {
    set file [open $setup_tcl]
    regexp -line {^set tile ([0-9.]+)} [read $file] -> tile
    close $file
  }
  if {$tile eq ""} {
    fail "no g-cell grid in the database and no tile in $setup_tcl"
  }
  set step [expr {round($tile * $dbu)}]
  set grid_x {}
  for {set x 0} {$x < [$die xMax]} {incr x $step} {
    lappend grid_x $x
  }
  set grid_y {}
  for {set y 0} {$y < [$die yMax]} {incr y $step} {
    lappend grid_y $y
  }
  set grid_note "tile of flow/setup.tcl, the database has no g-cell grid"
}
set row_edges [concat $grid_y [list [$die yMax]]]
set column_edges [concat $grid_x [list [$die xMax]]]

# Index of the last value in a sorted list that is at most the given one
proc floor_index {values value} {
  set low 0
  set high [expr {[llength $values] - 1}]
  if {$value < [lindex $values 0]} {
    return -1
  }
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $values $middle] <= $value} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  return $low
}

# Macros in two rows
set macro_name sky130_sram_2kbyte_1rw1r_32x512_8
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_name} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fail "no instance of $macro_name"
}
set middle [expr {($core_y0 + $core_y1) / 2}]
set south {}
set north {}
foreach inst $macros {
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2 < $middle} {
    lappend south $box
  } else {
    lappend north $box
  }
}
if {[llength $south] == 0 || [llength $north] == 0} {
  fail "macros do not form a north and a south row"
}
proc extent {boxes side pick} {
  return [tcl::mathfunc::$pick {*}[lmap box $boxes {$box $side}]]
}
set south_y0 [extent $south yMin min]
set south_y1 [extent $south yMax max]
set north_y0 [extent $north yMin min]
set north_y1 [extent $north yMax max]
if {$north_y0 <= $south_y1} {
  fail "macro rows overlap in y, no band between them"
}

# Regions of horizontal wires, by y
set band [list $south_y1 $north_y0]
set regions(band) $band
set regions(north) [list $north_y1 $core_y1]
set regions(south) [list $core_y0 $south_y0]

# Column channels between macro columns, by x
set columns {}
foreach box [concat $south $north] {
  set x0 [$box xMin]
  set x1 [$box xMax]
  set merged 0
  for {set index 0} {$index < [llength $columns]} {incr index} {
    lassign [lindex $columns $index] c0 c1
    if {$x0 < $c1 && $x1 > $c0} {
      lset columns $index [list [expr {min($c0, $x0)}] [expr {max($c1, $x1)}]]
      set merged 1
      break
    }
  }
  if {!$merged} {
    lappend columns [list $x0 $x1]
  }
}
set columns [lsort -integer -index 0 $columns]
set channels {}
set west $core_x0
foreach column $columns {
  lappend channels [list $west [lindex $column 0]]
  set west [lindex $column 1]
}
lappend channels [list $west $core_x1]
set widest -1
set widest_width 0
for {set index 1} {$index < [llength $channels] - 1} {incr index} {
  lassign [lindex $channels $index] x0 x1
  if {$x1 - $x0 > $widest_width} {
    set widest $index
    set widest_width [expr {$x1 - $x0}]
  }
}
proc channel_name {index} {
  set last [expr {[llength $::channels] - 1}]
  if {$index == 0} {
    return "west edge to column 1"
  } elseif {$index == $last} {
    return "column $index to east edge"
  }
  set name "columns $index and [expr {$index + 1}]"
  if {$index == $::widest} {
    append name " (bus)"
  }
  return $name
}
set macro_rows(south) [list $south_y0 $south_y1]
set macro_rows(north) [list $north_y0 $north_y1]

# Nets
set excluded {}
set clock_nets 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    lappend excluded [$net getName]
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    set class([$net getName]) clock
    incr clock_nets
  } else {
    set class([$net getName]) signal
    incr signal_nets
  }
}

# Counting
# Each net's spans are merged per layer and track (wires) or per layer and
# g-cell row or column (guides) before they are counted, so a net counts once
# where its own shapes overlap. Spans only touching at a cut are not merged.
array set diff {}
proc merged_spans {spans} {
  set result {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span a b
    if {[llength $result] && $a < [lindex $result end 1]} {
      lset result end 1 [expr {max([lindex $result end 1], $b)}]
    } else {
      lappend result [list $a $b]
    }
  }
  return $result
}

# Cut indices strictly inside a span
proc cut_range {cuts a b} {
  set first [expr {[floor_index $cuts $a] + 1}]
  set last [floor_index $cuts [expr {$b - 1}]]
  return [list $first $last]
}

proc count {key first last} {
  if {$first > $last} return
  incr ::diff($key,$first)
  incr ::diff($key,[expr {$last + 1}]) -1
}

# Horizontal span on a layer in a g-cell row, y given for the region test
proc add_horizontal {net layer row y a b} {
  global regions
  foreach region {band north south} {
    lassign $regions($region) y0 y1
    if {$y < $y0 || $y > $y1} continue
    lassign [cut_range $::grid_x $a $b] first last
    count "h,$region,$layer,$::class($net),$row" $first $last
  }
}

proc add_vertical {net layer x a b} {
  global macro_rows
  for {set index 0} {$index < [llength $::channels]} {incr index} {
    lassign [lindex $::channels $index] x0 x1
    if {$x < $x0 || $x > $x1} continue
    foreach row {south north} {
      lassign $macro_rows($row) y0 y1
      set low [expr {max($a, $y0)}]
      set high [expr {min($b, $y1)}]
      if {$high <= $low} continue
      lassign [cut_range $::grid_y $a $b] first last
      count "v,$index,$row,$layer,$::class($net)" $first $last
    }
  }
}

set spans_counted 0
proc add_net {net spans_name} {
  upvar $spans_name spans
  foreach key [array names spans] {
    lassign [split $key ,] orientation layer track
    foreach span [merged_spans $spans($key)] {
      lassign $span a b
      incr ::spans_counted
      if {$orientation eq "h"} {
        if {$::source eq "wires"} {
          add_horizontal $net $layer [floor_index $::row_edges $track] $track $a $b
        } else {
          set y [expr {([lindex $::row_edges $track] + [lindex $::row_edges [expr {$track + 1}]]) / 2}]
          add_horizontal $net $layer $track $y $a $b
        }
      } else {
        if {$::source eq "wires"} {
          add_vertical $net $layer $track $a $b
        } else {
          set column_x0 [lindex $::column_edges $track]
          set column_x1 [lindex $::column_edges [expr {$track + 1}]]
          add_vertical_guide $net $layer $track $column_x0 $column_x1 $a $b
        }
      }
    }
  }
}

# A guide column counts for a channel it overlaps.
proc add_vertical_guide {net layer column x0 x1 a b} {
  for {set index 0} {$index < [llength $::channels]} {incr index} {
    lassign [lindex $::channels $index] c0 c1
    if {$x1 <= $c0 || $x0 >= $c1} continue
    foreach row {south north} {
      lassign $::macro_rows($row) y0 y1
      if {min($b, $y1) <= max($a, $y0)} continue
      lassign [cut_range $::grid_y $a $b] first last
      count "v,$index,$row,$layer,$::class($net)" $first $last
    }
  }
}

# Guide box as spans per g-cell row and column
proc add_guide_box {spans_name layer x0 y0 x1 y1} {
  upvar $spans_name spans
  set row0 [floor_index $::row_edges $y0]
  set row1 [floor_index $::row_edges [expr {$y1 - 1}]]
  set column0 [floor_index $::column_edges $x0]
  set column1 [floor_index $::column_edges [expr {$x1 - 1}]]
  if {$column1 > $column0} {
    for {set row $row0} {$row <= $row1} {incr row} {
      lappend spans(h,$layer,$row) [list $x0 $x1]
    }
  }
  if {$row1 > $row0} {
    for {set column $column0} {$column <= $column1} {incr column} {
      lappend spans(v,$layer,$column) [list $y0 $y1]
    }
  }
}

set nets_counted 0
if {$source eq "wires"} {
  set decoder [odb::dbWireDecoder]
  set path_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
    $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
  set via_ops [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
  set point_ops [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
  set end_op $odb::dbWireDecoder_END_DECODE
  foreach net [$block getNets] {
    set name [$net getName]
    if {![info exists class($name)]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    array unset spans
    $decoder begin $wire
    set layer ""
    set previous {}
    while {[set op [$decoder next]] != $end_op} {
      if {$op in $path_ops} {
        set layer [[$decoder getLayer] getName]
        set previous {}
      } elseif {$op in $via_ops} {
        set layer [[$decoder getLayer] getName]
      } elseif {$op in $point_ops} {
        set point [$decoder getPoint]
        if {[llength $previous] && [info exists pitch($layer)]} {
          lassign $previous xa ya
          lassign $point xb yb
          if {$ya == $yb && $xa != $xb} {
            lappend spans(h,$layer,$ya) [list [expr {min($xa, $xb)}] [expr {max($xa, $xb)}]]
          } elseif {$xa == $xb && $ya != $yb} {
            lappend spans(v,$layer,$xa) [list [expr {min($ya, $yb)}] [expr {max($ya, $yb)}]]
          }
        }
        set previous [lrange $point 0 1]
      }
    }
    if {[array size spans]} {
      incr nets_counted
      add_net $name spans
    }
  }
  set source_note "detail-routed wires (dbWire)"
} elseif {$source eq "odb_guides"} {
  foreach net [$block getNets] {
    set name [$net getName]
    if {![info exists class($name)]} continue
    array unset spans
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {![info exists pitch($layer)]} continue
      set box [$guide getBox]
      add_guide_box spans $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    if {[array size spans]} {
      incr nets_counted
      add_net $name spans
    }
  }
  set source_note "global-route guides of the database (dbGuide)"
} else {
  set file [open $::env(RDN_GUIDES)]
  set line_number 0
  set name ""
  set inside 0
  while {[gets $file line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq ""} continue
    if {$line eq "("} {
      if {$name eq "" || $inside} {
        fail "guide file line $line_number: unexpected ("
      }
      set inside 1
      array unset spans
    } elseif {$line eq ")"} {
      if {!$inside} {
        fail "guide file line $line_number: unexpected )"
      }
      set inside 0
      if {[info exists class($name)] && [array size spans]} {
        incr nets_counted
        add_net $name spans
      }
      set name ""
    } elseif {$inside} {
      if {![regexp {^(-?[0-9]+) (-?[0-9]+) (-?[0-9]+) (-?[0-9]+) (\S+)$} $line -> x0 y0 x1 y1 layer]} {
        fail "guide file line $line_number not understood: $line"
      }
      if {[info exists pitch($layer)]} {
        add_guide_box spans $layer $x0 $y0 $x1 $y1
      }
    } else {
      set name $line
      if {![info exists class($name)] && [lsearch -exact $excluded $name] < 0} {
        fail "guide file line $line_number: net $name is not in the database"
      }
    }
  }
  close $file
  if {$inside} {
    fail "guide file ends inside the guides of $name"
  }
  set source_note "global-route guides of [file tail $::env(RDN_GUIDES)]"
}
if {$nets_counted == 0} {
  fail "no [expr {$source eq {wires} ? {routed wires} : {global-route guides}}] on any signal or clock net"
}

# Reporting
proc profile {key first last} {
  set values {}
  set running 0
  for {set cut 0} {$cut <= $last} {incr cut} {
    if {[info exists ::diff($key,$cut)]} {
      incr running $::diff($key,$cut)
    }
    if {$cut >= $first} {
      lappend values $running
    }
  }
  return $values
}

proc add_lists {a b} {
  if {![llength $a]} {
    return $b
  }
  return [lmap x $a y $b {expr {$x + $y}}]
}

proc maximum {values} {
  set best 0
  set at 0
  set index 0
  foreach value $values {
    if {$value > $best} {
      set best $value
      set at $index
    }
    incr index
  }
  return [list $best $at]
}

proc percentile {values fraction} {
  set sorted [lsort -integer $values]
  set index [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
  return [lindex $sorted $index]
}

proc percent {value capacity} {
  if {$capacity <= 0} {
    return "-"
  }
  return [format %.0f%% [expr {100.0 * $value / $capacity}]]
}

# Rows of a region, with the height of each inside it
proc region_rows {y0 y1} {
  set rows {}
  for {set row 0} {$row < [llength $::grid_y]} {incr row} {
    set low [expr {max($y0, [lindex $::row_edges $row])}]
    set high [expr {min($y1, [lindex $::row_edges [expr {$row + 1}]])}]
    if {$high > $low} {
      lappend rows [list $row [expr {$high - $low}]]
    }
  }
  return $rows
}

set report {}
proc line {args} {
  lappend ::report [join $args ""]
}

line "Track use of [file tail $::env(RDN_ODB)] ($::env(RDN_ODB))"
line "source: $source_note, $nets_counted nets with spans on met1 to met4"
line "nets: $signal_nets signal, $clock_nets clock (also shown alone), excluded as special: [join $excluded {, }]"
line "g-cells: [llength $grid_x] x [llength $grid_y], step [um [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]] um ($grid_note)"
line "derating: [file tail $route_tcl]"
line ""
line [format "%-6s %-10s %8s %10s" layer direction "pitch um" adjustment]
foreach name $layers {
  line [format "%-6s %-10s %8.2f %10.2f" $name $direction($name) [um $pitch($name)] $adjustment($name)]
}
line ""
line "Geometry (um)"
line "core            [um $core_x0] [um $core_y0] [um $core_x1] [um $core_y1]"
line "macros          [llength $macros] of $macro_name, [llength $south] south, [llength $north] north"
line "south row       y [um $south_y0] to [um $south_y1]"
line "north row       y [um $north_y0] to [um $north_y1]"
line "band            y [um $south_y1] to [um $north_y0], height [um [expr {$north_y0 - $south_y1}]]"
line "outer, north    y [um $north_y1] to [um $core_y1], height [um [expr {$core_y1 - $north_y1}]]"
line "outer, south    y [um $core_y0] to [um $south_y0], height [um [expr {$south_y0 - $core_y0}]]"
for {set index 0} {$index < [llength $channels]} {incr index} {
  lassign [lindex $channels $index] x0 x1
  line [format "%-28s x %s to %s, width %s" "channel [channel_name $index]" [um $x0] [um $x1] [um [expr {$x1 - $x0}]]]
}

# Horizontal report of one region
proc horizontal_report {region title} {
  lassign $::regions($region) y0 y1
  set height [expr {$y1 - $y0}]
  set rows [region_rows $y0 $y1]
  lassign [cut_range $::grid_x $::core_x0 $::core_x1] first last
  line ""
  line "$title, y [um $y0] to [um $y1] (height [um $height]), horizontal wires per vertical cut"
  line "[expr {$last - $first + 1}] cuts at g-cell boundaries, x [um [lindex $::grid_x $first]] to [um [lindex $::grid_x $last]]"
  line [format "%-6s %-9s %8s %8s %6s %10s %7s %10s %6s" layer direction capacity maximum use "at x um" p95 "clock max" mean]
  set total {}
  set total_clock {}
  set total_capacity 0.0
  foreach layer $::layers {
    set layer_total {}
    set layer_clock {}
    foreach entry $rows {
      set row [lindex $entry 0]
      set signal [profile "h,$region,$layer,signal,$row" $first $last]
      set clock [profile "h,$region,$layer,clock,$row" $first $last]
      set both [add_lists $signal $clock]
      set layer_total [add_lists $layer_total $both]
      set layer_clock [add_lists $layer_clock $clock]
      set ::row_values($region,$layer,$row) $both
      set ::row_clock($region,$layer,$row) $clock
    }
    set capacity [expr {$::direction($layer) eq "horizontal" ? [tracks $layer $height] : 0.0}]
    set total_capacity [expr {$total_capacity + $capacity}]
    lassign [maximum $layer_total] best at
    set mean [expr {[tcl::mathop::+ 0 {*}$layer_total] / double([llength $layer_total])}]
    line [format "%-6s %-9s %8.0f %8d %6s %10s %7d %10d %6.1f" $layer \
      [expr {$::direction($layer) eq "horizontal" ? "preferred" : "wrong way"}] \
      $capacity $best [percent $best $capacity] [um [lindex $::grid_x [expr {$first + $at}]]] \
      [percentile $layer_total 0.95] [lindex [maximum $layer_clock] 0] $mean]
    set total [add_lists $total $layer_total]
    set total_clock [add_lists $total_clock $layer_clock]
    set ::cut_values($region,$layer) $layer_total
  }
  lassign [maximum $total] best at
  set mean [expr {[tcl::mathop::+ 0 {*}$total] / double([llength $total])}]
  line [format "%-6s %-9s %8.0f %8d %6s %10s %7d %10d %6.1f" total "" $total_capacity $best \
    [percent $best $total_capacity] [um [lindex $::grid_x [expr {$first + $at}]]] \
    [percentile $total 0.95] [lindex [maximum $total_clock] 0] $mean]
  set ::cut_values($region,total) $total
  set ::peak($region) [list $best $total_capacity]

  # Outer channels: write wiring over the macros apart from the pin fan-out above the channels
  if {$region ne "band"} {
    set over {}
    for {set index 0} {$index < [llength $total]} {incr index} {
      set x [lindex $::grid_x [expr {$first + $index}]]
      foreach column $::columns {
        if {$x > [lindex $column 0] && $x < [lindex $column 1]} {
          lappend over $index
          break
        }
      }
    }
    set text "over the macro columns only:"
    foreach layer [concat $::layers total] {
      set values [lmap index $over {lindex $::cut_values($region,$layer) $index}]
      lassign [maximum $values] best at
      append text " $layer $best"
      if {$layer eq "total"} {
        append text " at x [um [lindex $::grid_x [expr {$first + [lindex $over $at]}]]],\
          p95 [percentile $values 0.95] ([percent $best $total_capacity] of capacity)"
      }
    }
    line $text
  }

  # Where in y the demand sits
  line ""
  line "$title by g-cell row: maximum over the cuts of the horizontal wires in the row, against its derated tracks"
  set header [format "%-5s %-17s %6s" row "y um" height]
  foreach layer $::layers {
    append header [format " %11s" $layer]
  }
  append header [format " %11s %6s %9s" "met1+met3" use "clock max"]
  line $header
  foreach entry $rows {
    lassign $entry row row_height
    set text [format "%-5d %-17s %6s" $row "[um [lindex $::row_edges $row]]-[um [lindex $::row_edges [expr {$row + 1}]]]" [um $row_height]]
    set preferred {}
    set preferred_capacity 0.0
    set clock_all {}
    foreach layer $::layers {
      set values $::row_values($region,$layer,$row)
      set best [lindex [maximum $values] 0]
      if {$::direction($layer) eq "horizontal"} {
        set capacity [tracks $layer $row_height]
        append text [format " %5d/%-5.1f" $best $capacity]
        set preferred [add_lists $preferred $values]
        set preferred_capacity [expr {$preferred_capacity + $capacity}]
      } else {
        append text [format " %5d/%-5s" $best -]
      }
      set clock_all [add_lists $clock_all $::row_clock($region,$layer,$row)]
    }
    set best [lindex [maximum $preferred] 0]
    append text [format " %5d/%-5.1f %6s %9d" $best $preferred_capacity [percent $best $preferred_capacity] [lindex [maximum $clock_all] 0]]
    line $text
  }
}

horizontal_report band "Band"
set band_total $cut_values(band,total)
lassign [cut_range $grid_x $core_x0 $core_x1] first last
line ""
line "Band, the ten cuts with the most horizontal wires"
line [format "%10s %6s %6s %6s %6s %6s" "x um" met1 met2 met3 met4 total]
set order [lsort -integer -decreasing -indices $band_total]
foreach index [lrange $order 0 9] {
  set text [format "%10s" [um [lindex $grid_x [expr {$first + $index}]]]]
  foreach layer $layers {
    append text [format " %6d" [lindex $cut_values(band,$layer) $index]]
  }
  append text [format " %6d" [lindex $band_total $index]]
  line $text
}
line ""
line "Band by x span: the largest horizontal wires per cut over each macro column and channel"
line [format "%-30s %-19s %6s %6s %6s %6s %6s" span "x um" met1 met2 met3 met4 total]
set x_spans {}
for {set index 0} {$index < [llength $channels]} {incr index} {
  lappend x_spans [list "channel [channel_name $index]" [lindex $channels $index]]
  if {$index < [llength $columns]} {
    lappend x_spans [list "column [expr {$index + 1}]" [lindex $columns $index]]
  }
}
foreach span $x_spans {
  lassign $span name extent
  lassign $extent x0 x1
  set inside {}
  for {set index 0} {$index < [llength $band_total]} {incr index} {
    set x [lindex $grid_x [expr {$first + $index}]]
    if {$x > $x0 && $x < $x1} {
      lappend inside $index
    }
  }
  set text [format "%-30s %-19s" $name "[um $x0]-[um $x1]"]
  foreach layer [concat $layers total] {
    set values [lmap index $inside {lindex $cut_values(band,$layer) $index}]
    append text [format " %6s" [expr {[llength $values] ? [lindex [maximum $values] 0] : "-"}]]
  }
  line $text
}
horizontal_report north "Outer channel, north"
horizontal_report south "Outer channel, south"

# Cells in the outer channels
line ""
line "Cells in the outer channels, taps, fill and decaps left out"
foreach region {north south} {
  lassign $regions($region) y0 y1
  set cells 0
  set area 0.0
  set low $y1
  set high $y0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    if {[regexp {tapvpwrvgnd|decap|fill} [$master getName]]} continue
    set box [$inst getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1} continue
    incr cells
    set area [expr {$area + [$box getDX] * double([$box getDY]) / ($dbu * $dbu)}]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
  if {$cells} {
    line [format "%-6s %6d cells, %9.1f um2, in y %s to %s" $region $cells $area [um $low] [um $high]]
  } else {
    line [format "%-6s %6d cells" $region 0]
  }
}

# Column and bus channels
line ""
line "Column and bus channels beside the macro rows, vertical wires per horizontal cut"
line [format "%-28s %-5s %7s %13s %13s %13s %13s %6s %9s" channel row "width" met1 met2 met3 met4 use "clock max"]
line [format "%-28s %-5s %7s %13s %13s %13s %13s" "" "" um max/capacity max/capacity max/capacity max/capacity]
for {set index 0} {$index < [llength $channels]} {incr index} {
  lassign [lindex $channels $index] x0 x1
  set width [expr {$x1 - $x0}]
  foreach row {north south} {
    lassign $macro_rows($row) y0 y1
    lassign [cut_range $grid_y $y0 $y1] first last
    set text [format "%-28s %-5s %7s" [channel_name $index] $row [um $width]]
    set preferred {}
    set preferred_capacity 0.0
    set clock_all {}
    foreach layer $layers {
      set signal [profile "v,$index,$row,$layer,signal" $first $last]
      set clock [profile "v,$index,$row,$layer,clock" $first $last]
      set both [add_lists $signal $clock]
      set best [lindex [maximum $both] 0]
      set clock_all [add_lists $clock_all $clock]
      if {$direction($layer) eq "vertical"} {
        set capacity [tracks $layer $width]
        append text [format " %6d/%-6.1f" $best $capacity]
        set preferred [add_lists $preferred $both]
        set preferred_capacity [expr {$preferred_capacity + $capacity}]
      } else {
        append text [format " %6d/%-6s" $best -]
      }
    }
    set best [lindex [maximum $preferred] 0]
    append text [format " %6s %9d" [percent $best $preferred_capacity] [lindex [maximum $clock_all] 0]]
    line $text
  }
}
line ""
line "Capacity is the span over the layer pitch times one less the layer adjustment, before power straps,"
line "rails and macro blockages. Use is the sum over the preferred layers at the worst cut against their capacity."
line "Wrong-way wires are counted on their own layer and have no capacity."

# Band pass figure, when a bound is given
if {[info exists ::env(RDN_BAND_USE_PCT)] && $::env(RDN_BAND_USE_PCT) ne ""} {
  lassign $peak(band) best capacity
  set use [expr {100.0 * $best / $capacity}]
  set verdict [expr {$use <= $::env(RDN_BAND_USE_PCT) ? "PASS" : "FAIL"}]
  line ""
  line [format "%s: band peak %d of %.0f tracks per cut (%.1f%%, bound %s%%)" $verdict $best $capacity \
    $use $::env(RDN_BAND_USE_PCT)]
}

set text [join $report "\n"]
if {[info exists ::env(RDN_REPORT)] && $::env(RDN_REPORT) ne ""} {
  set file [open $::env(RDN_REPORT) w]
  puts $file $text
  close $file
  puts "track use of $nets_counted nets written to $::env(RDN_REPORT)"
} else {
  puts $text
}
if {[info exists verdict]} {
  puts [lindex $report end]
  if {$verdict ne "PASS"} {
    exit 1
  }
}
