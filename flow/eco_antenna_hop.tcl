# Layer hop for an ECO's antenna violations at gates outside its areas
# (RDN_ECO_OUT), run between a revision B ECO and flow/eco_antenna.tcl
#
# The ECO reroutes whole the revision A nets whose loads it changed. On run
# r44's derivative the new route of u_linebuf/u_xbar/_0369_ climbed about
# 230 um up the band on met1 and met2 to a revision A buffer (place13855/A)
# and broke the met2 side-area rule by 708 to 400. No ECO cell may stand
# beside that gate, diodes at the nearest channel point did not protect it,
# and the global router's jumpers did not clear it in two rounds. Here the
# part of the net's guides that reaches such a gate on met1 and met2 goes up
# two layers (met1 to met3, met2 to met4), with a via stack on every pin's
# cell, and the net is routed again. The gate then meets the long wire on
# met4 only, where the driver's diffusion is joined too. Violations at gates
# inside the channels and the ECO region are left to flow/eco_antenna.tcl.

source $::env(RDN_ROOT)/flow/settings.tcl
set out $::env(RDN_ECO_OUT)
read_db $out/final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
source $::env(RDN_ROOT)/flow/route.tcl
source $::env(RDN_ROOT)/flow/eco_common.tcl

set region [$block findRegion eco_decode]
if {$region eq "NULL"} {
  error "the database has no ECO region eco_decode"
}
set areas [allowed_areas $block]
foreach box [$region getBoundaries] {
  lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Violations as net, pin and layer
proc antenna_violations {report} {
  set file [open $report]
  set found {}
  set net ""
  set pin ""
  set layer ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
      set layer ""
    } elseif {[regexp {^\s+Pin: +(\S+) \(} $line -> pin]} {
      set layer ""
    } elseif {[regexp {^\s+Layer: +(\S+)} $line -> layer]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq "" || $layer eq ""} {
        close $file
        error "antenna report line without a net, pin or layer: $line"
      }
      lappend found [list $net $pin $layer]
    }
  }
  close $file
  return [lsort -unique $found]
}

# Violations at gates outside the areas
proc outside_violations {report} {
  global block areas
  set found {}
  foreach violation [antenna_violations $report] {
    lassign $violation net_name pin_name layer
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "antenna report names pin $pin_name, whose instance the block lacks"
    }
    if {![inside_area [$inst getBBox] $areas]} {
      lappend found $violation
    }
  }
  return $found
}

proc level {layer} {
  return [$layer getRoutingLevel]
}

proc boxes_overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# The guides joined to the pin on met2 and below, the via guides by which
# they meet met3, and the cells of the pins among them
proc low_component {net pin_box} {
  global tech
  set top [level [$tech findLayer met2]]
  set guides [$net getGuides]
  set component {}
  set boundary {}
  set pending {}
  foreach guide $guides {
    if {[boxes_overlap [$guide getBox] $pin_box] && [level [$guide getLayer]] <= $top
        && [level [$guide getViaLayer]] <= $top} {
      lappend pending $guide
    }
  }
  if {![llength $pending]} {
    error "no guide of [$net getName] on met2 or below covers the violating pin"
  }
  while {[llength $pending]} {
    set pending [lassign $pending guide]
    if {$guide in $component} continue
    lappend component $guide
    set layers [list [$guide getLayer] [$guide getViaLayer]]
    foreach other $guides {
      if {$other in $component || $other in $boundary} continue
      if {![boxes_overlap [$guide getBox] [$other getBox]]} continue
      if {[$other getLayer] ni $layers && [$other getViaLayer] ni $layers} continue
      if {[level [$other getViaLayer]] > $top} {
        if {[level [$other getLayer]] <= $top} {
          lappend boundary $other
        }
        continue
      }
      lappend pending $other
    }
  }
  return [list $component $boundary]
}

proc add_guide {net name via_name box} {
  global tech
  odb::dbGuide_create $net [$tech findLayer $name] [$tech findLayer $via_name] \
    [odb::Rect x [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0
}

# met1 and met2 go up two layers. A pin's cell keeps its access guide and
# gets a stack from met1 to met4; every other via between met1 and met2
# becomes one between met3 and met4, as does each via to met3 at the
# component's edge.
proc lift {net pin_name} {
  global block tech
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  set pin_box [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getBBox]
  lassign [low_component $net $pin_box] component boundary
  set up {met1 met3 met2 met4}
  set stacks {}
  set made {}
  foreach guide $component {
    set layer [[$guide getLayer] getName]
    set via [[$guide getViaLayer] getName]
    set box [$guide getBox]
    if {[$guide isConnectedToTerm] || $layer eq "li1"} {
      lappend stacks $box
      continue
    }
    if {$layer eq $via} {
      if {![dict exists $up $layer]} {
        error "guide of [$net getName] on $layer has no layer to go up to"
      }
      lappend made [list [dict get $up $layer] [dict get $up $layer] $box]
    } elseif {$layer eq "met1" && $via eq "met2"} {
      lappend made [list met3 met4 $box]
    } else {
      error "guide of [$net getName] from $layer to $via has no lifted form"
    }
  }
  foreach guide $boundary {
    lappend made [list met3 met4 [$guide getBox]]
  }
  set pins [llength $stacks]
  foreach guide $component {
    if {[$guide isConnectedToTerm] || [[$guide getLayer] getName] eq "li1"} continue
    odb::dbGuide_destroy $guide
  }
  foreach guide $boundary {
    odb::dbGuide_destroy $guide
  }
  foreach box $stacks {
    foreach {name via} {met1 met2 met2 met3 met3 met4} {
      add_guide $net $name $via $box
      add_guide $net $name $name $box
    }
    add_guide $net met4 met4 $box
  }
  foreach guide $made {
    lassign $guide name via box
    add_guide $net $name $via $box
  }
  puts "  [$net getName] at $pin_name: [llength $component] guides on met2 and below lifted\
    ($pins pin cells stacked), [llength $boundary] vias to met3 moved to met4"
}

if {![check_antennas -report_file $out/antennas_hop.log]} {
  puts "antenna hop: no violation"
  exit
}
set violations [outside_violations $out/antennas_hop.log]
if {![llength $violations]} {
  puts "antenna hop: no violation at a gate outside the channels and the ECO region"
  exit
}

set nets {}
foreach violation $violations {
  lassign $violation net_name pin_name layer
  if {$layer ni {met1 met2}} {
    error "antenna violation on $layer at $pin_name, outside the channels: no layer hop serves it"
  }
  dict set nets $net_name $pin_name 1
}
dict for {net_name pins} $nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "antenna report names net $net_name, which the block lacks"
  }
  foreach pin_name [dict keys $pins] {
    lift $net $pin_name
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set route_arguments [list -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -output_drc $out/route_hop_drc.rpt -verbose 1]
eco_detailed_route $block $route_arguments

check_antennas -report_file $out/antennas_hop.log
set left [outside_violations $out/antennas_hop.log]
if {[llength $left]} {
  error "antenna violations left at gates outside the channels after the layer hop: $left"
}
puts "antenna hop: [dict size $nets] nets routed again, no violation left outside the channels"

# Results, as the ECO wrote them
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
