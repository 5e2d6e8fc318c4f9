# Procedures shared by the ECO scripts

# Macro channels, the areas where an ECO may place cells besides its region
proc allowed_areas {block} {
  set core [$block getCoreArea]
  set rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
  set rows [lsort -integer -index 0 $rows]
  set grouped {}
  foreach macro $rows {
    lassign $macro bottom top
    set index [expr {[llength $grouped] - 1}]
    set last [lindex $grouped end end]
    if {$index >= 0 && $bottom < [lindex $last 1] && $top > [lindex $last 0]} {
      lset grouped $index [concat [lindex $grouped $index] [list $macro]]
    } else {
      lappend grouped [list $macro]
    }
  }
  set areas {}
  foreach row $grouped {
    set bottom [tcl::mathfunc::min {*}[lmap macro $row {lindex $macro 0}]]
    set top [tcl::mathfunc::max {*}[lmap macro $row {lindex $macro 1}]]
    set west [$core xMin]
    foreach macro [lsort -integer -index 2 $row] {
      if {[lindex $macro 2] > $west} {
        lappend areas [list $west $bottom [lindex $macro 2] $top]
      }
      set west [lindex $macro 3]
    }
    if {[$core xMax] > $west} {
      lappend areas [list $west $bottom [$core xMax] $top]
    }
  }
  set low [tcl::mathfunc::min {*}[lmap macro [lindex $grouped 0] {lindex $macro 0}]]
  set high [tcl::mathfunc::max {*}[lmap macro [lindex $grouped end] {lindex $macro 1}]]
  if {$low > [$core yMin]} {
    lappend areas [list [$core xMin] [$core yMin] [$core xMax] $low]
  }
  if {$high < [$core yMax]} {
    lappend areas [list [$core xMin] $high [$core xMax] [$core yMax]]
  }
  return $areas
}

proc inside_area {box areas} {
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}

# The nearest point of an area to (x, y), kept clear of the macro halos
proc nearest_point {x y areas margin} {
  set best {}
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    set px [expr {min(max($x, $x0 + $margin), $x1 - $margin)}]
    set py [expr {min(max($y, $y0 + $margin), $y1 - $margin)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return $best
}

# Legalization of the named cells, with every other placed cell locked
proc legalize {names} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $names} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Cells that start at one point, such as the taps of all far nets, are
# spread by the legalizer out of a channel into the logic band as well. A
# new cell that lands outside the areas is put back into the nearest one,
# deeper on each try, and legalized again. The caller checks the result.
proc place_new_cells {names areas} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  legalize $names
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set outside {}
    foreach name $names {
      if {![inside_area [[$block findInst $name] getBBox] $areas]} {
        lappend outside $name
      }
    }
    if {![llength $outside]} {
      return
    }
    foreach name $outside {
      set box [[$block findInst $name] getBBox]
      lassign [nearest_point [$box xMin] [$box yMin] $areas [expr {$attempt * 10 * $dbu}]] distance x y
      [$block findInst $name] setLocation $x $y
    }
    legalize $names
  }
}

# Detailed routing of an ECO on a routed block. It can stop with DRT-1231
# (a pin without access point) on nets that the ECO did not touch. The
# wires of those nets are destroyed and the route runs again, a few times
# at most.
proc eco_detailed_route {block arguments} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {![llength $pins] || $attempt >= 3} {
      error "detailed routing failed on attempt $attempt: $message"
    }
    foreach {match pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "DRT-1231 names pin $pin, whose instance the block lacks"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {$net eq "NULL"} {
        error "DRT-1231 names pin $pin, which is on no net"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "DRT-1231 on $pin: wires of [$net getName] destroyed, routing again"
    }
  }
}

# Signal nets with two or more pins and no wire. On a routed database every
# such net has one, so after an edit they are nets that the edit stripped.
# In run r52's derivative the hold round's repair_timing found one endpoint,
# kept no change, and left u_linebuf/bank_read_data[113] without its wire;
# the round routed only the nets of changed cells, and the net stayed open.
proc unwired_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend nets $net
    }
  }
  return $nets
}
