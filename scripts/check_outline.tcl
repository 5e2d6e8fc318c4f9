# Outline and utilization of one database (RDN_ODB)
# RDN_STAGE=floorplan holds the utilization to the starting target. At any
# later stage the figure is reported, and it may only have grown, because the
# outline is fixed and placement and the clock tree add cells.

set root [file normalize [file join [file dirname [info script]] ..]]
set ::env(RDN_ROOT) $root
source $root/flow/settings.tcl

proc fail {message} {
  puts "FAIL: outline ($message)"
  exit 1
}

if {![info exists ::env(RDN_ODB)] || ![file readable $::env(RDN_ODB)]} {
  fail "no readable database in RDN_ODB"
}
if {[catch {read_db $::env(RDN_ODB)} message]} {
  fail "cannot read $::env(RDN_ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $::env(RDN_ODB)"
}
set starting [expr {[info exists ::env(RDN_STAGE)] && $::env(RDN_STAGE) eq "floorplan"}]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Die and core
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
if {$die_height <= 0 || $core_height <= 0} {
  fail "empty die or core"
}
set core_area [expr {$core_width * $core_height}]

# Areas by kind
# Fill and decap cells count as free space, as in the placer's figure.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {$type eq "CORE_SPACER" || [regexp {__(fill|decap)_} [$master getName]]} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {!$macros || $cell_area == 0.0} {
  fail "no macros or no standard cells in the database"
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set die_aspect [expr {$die_width / $die_height}]
set core_aspect [expr {$core_width / $core_height}]

puts [format "die    %9.2f x %8.2f um, %8.0f um2, %.3f:1" $die_width $die_height \
  [expr {$die_width * $die_height}] $die_aspect]
puts [format "core   %9.2f x %8.2f um, %8.0f um2, %.3f:1" $core_width $core_height $core_area $core_aspect]
puts [format "cells  %8.0f um2, taps %.0f um2, %d macros %.0f um2" $cell_area $tap_area $macros $macro_area]
puts [format "utilization %.1f%% in %s, target %s%% at the floorplan" \
  $utilization [file tail $::env(RDN_ODB)] $::env(RDN_UTILIZATION)]

set misses {}

# Core pinned by the level
# A database of the other outline, or a level whose settings did not reach
# this session, shows here first. The outline is snapped to whole sites and
# rows, so a quarter micron is ample.
if {[info exists ::env(RDN_CORE_UM)] && $::env(RDN_CORE_UM) ne ""} {
  lassign $::env(RDN_CORE_UM) pinned_width pinned_height
  if {![string is double -strict $pinned_width] || ![string is double -strict $pinned_height]} {
    fail "RDN_CORE_UM is \"$::env(RDN_CORE_UM)\", not a width and a height"
  }
  puts [format "core pinned by RDN_CORE_UM at %.2f x %.2f um" $pinned_width $pinned_height]
  if {abs($core_width - $pinned_width) > 0.25 || abs($core_height - $pinned_height) > 0.25} {
    lappend misses [format "core %.2f x %.2f um is not the %.2f x %.2f um of RDN_CORE_UM" \
      $core_width $core_height $pinned_width $pinned_height]
  }
} else {
  puts "note: RDN_CORE_UM is not set, so the core is not compared with it"
}

# Die area against the level's goal
# RDN_LIMITS names the level's limits file. Sign-off judges the goal
# die_area_um2, and this check reads its bounds from there.
proc goal_bounds {file figure} {
  if {[catch {open $file} channel]} {
    fail "cannot read the limits file $file"
  }
  set lines [split [read $channel] "\n"]
  close $channel
  set found {}
  set section ""
  set entry {}
  foreach line [concat $lines {{[end]}}] {
    set line [string trim [regsub {#[^"]*$} $line ""]]
    if {[regexp {^\[} $line]} {
      if {$section eq "goal" && [dict exists $entry figure] && [dict get $entry figure] eq $figure} {
        lappend found $entry
      }
      set section [expr {$line eq {[[goal]]} ? "goal" : ""}]
      set entry {}
    } elseif {$section eq "goal" && [regexp {^(figure|min|max)\s*=\s*(.*)$} $line -> key value]} {
      if {$key eq "figure"} {
        if {![regexp {^"([^"]*)"$} $value -> value]} {
          fail "unparsed goal line in $file: $line"
        }
      } else {
        set value [string map {_ {}} $value]
        if {![string is double -strict $value]} {
          fail "unparsed goal line in $file: $line"
        }
      }
      dict set entry $key $value
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] goals $figure in $file, expected one"
  }
  set bounds [lindex $found 0]
  if {![dict exists $bounds max]} {
    fail "the goal $figure in $file has no max"
  }
  return $bounds
}

set die_area [expr {$die_width * $die_height}]
if {[info exists ::env(RDN_LIMITS)] && $::env(RDN_LIMITS) ne ""} {
  set bounds [goal_bounds $::env(RDN_LIMITS) die_area_um2]
  set low [expr {[dict exists $bounds min] ? [dict get $bounds min] : 0}]
  set high [dict get $bounds max]
  puts [format "die area %.0f um2, goal die_area_um2 %s%.0f um2 in %s" $die_area \
    [expr {$low > 0 ? [format "%.0f to " $low] : "at most "}] $high [file tail $::env(RDN_LIMITS)]]
  if {$die_area > $high || $die_area < $low} {
    lappend misses [format "die area %.0f um2 is outside the goal die_area_um2 (%s%.0f um2)" $die_area \
      [expr {$low > 0 ? [format "%.0f to " $low] : "at most "}] $high]
  }
} else {
  puts "note: RDN_LIMITS is not set, so the die area is left to sign-off"
}

# Utilization and aspect
# Tolerances are those of the floorplan check: 1.5 points of utilization
# and 0.05 of aspect ratio.
set target $::env(RDN_UTILIZATION)
if {$starting} {
  if {abs($utilization - $target) > 1.5} {
    lappend misses [format "utilization %.1f%% is not within 1.5 of %s%%" $utilization $target]
  }
} elseif {$utilization < $target - 1.5} {
  lappend misses [format "utilization %.1f%% is below the starting %s%%, so the core grew" $utilization $target]
}
if {abs($die_aspect - $::env(RDN_ASPECT)) > 0.05} {
  lappend misses [format "die aspect %.3f is not %s:1" $die_aspect $::env(RDN_ASPECT)]
}
if {[llength $misses]} {
  fail [join $misses "; "]
}
puts [format "PASS: outline (%.1f%% utilization, die %.3f:1)" $utilization $die_aspect]
