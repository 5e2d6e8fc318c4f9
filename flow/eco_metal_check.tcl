# Checks and shape record of a metal-only ECO route against its input

source $::env(RDN_ROOT)/flow/eco_wires.tcl

read_db $::env(RDN_METAL_CHECK)
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}
set in_block [open_block $::env(RDN_METAL_IN)]

# The layer record counts from the masks before the ECO, such as revision A's
# final database, and from the input when none is named. Against a base,
# the layers that the metal-only revision holds may not change.
set held_layers {}
if {[info exists ::env(RDN_METAL_BASE)] && $::env(RDN_METAL_BASE) ne ""} {
  set base_block [open_block $::env(RDN_METAL_BASE)]
  set held_layers {li1 mcon via4 met5}
  if {[info exists ::env(RDN_METAL_HELD_LAYERS)]} {
    set held_layers $::env(RDN_METAL_HELD_LAYERS)
  }
} else {
  set base_block $in_block
}

set changed {}
set file [open $::env(RDN_METAL_NETS)]
foreach name [split [read $file] "\n"] {
  set name [string trim $name]
  if {$name ne ""} {
    lappend changed $name
  }
}
close $file
if {![llength $changed]} {
  error "no changed net in $::env(RDN_METAL_NETS)"
}

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# Technology
# Raw wires are compared as they are stored, so layers and vias must have
# the same numbers in every database.
proc tech_names {block} {
  set tech [$block getTech]
  return [list [lmap layer [$tech getLayers] {$layer getName}] [lmap via [$tech getVias] {$via getName}] \
    [lmap via [$block getVias] {$via getName}]]
}
if {[tech_names $block] ne [tech_names $in_block] || [tech_names $block] ne [tech_names $base_block]} {
  error "layers or vias differ between the databases, so their wires cannot be compared"
}

# Cells and pins
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}
proc port_shapes {block} {
  set shapes {}
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lappend boxes [$bpin getPlacementStatus]
    }
    dict set shapes [$bterm getName] [list [[$bterm getNet] getName] $boxes]
  }
  return $shapes
}
foreach {kind collect} {cell cell_places port port_shapes} {
  set before [$collect $in_block]
  set after [$collect $block]
  set moved 0
  dict for {name value} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $value} {
      incr moved
      if {$moved <= 10} {
        fail "$kind $name differs from the input"
      }
    }
  }
  if {[dict size $before] != [dict size $after]} {
    fail "the input has [dict size $before] ${kind}s and the result [dict size $after]"
  }
  if {$moved > 10} {
    fail "[expr {$moved - 10}] more ${kind}s differ"
  }
}

# Opens
# The wire of a changed net and its pins' shapes are joined wherever two
# boxes on one layer overlap or touch, a via joining its layers. Every pin
# and every piece of wire must end in one group.
proc group_of {index} {
  global parents
  while {$parents($index) != $index} {
    set index $parents($index)
  }
  return $index
}

proc net_opens {net} {
  global parents
  set block [$net getBlock]
  set nodes {}
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "rect"} {
      lappend nodes [list wire [list [lrange $shape 1 end]]]
    } else {
      lappend nodes [list wire [via_boxes $block {*}$shape]]
    }
  }
  foreach iterm [$net getITerms] {
    lappend nodes [list "pin [$iterm getName]" [pin_boxes $iterm]]
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend nodes [list "port [$bterm getName]" $boxes]
  }
  array unset parents
  set count [llength $nodes]
  for {set index 0} {$index < $count} {incr index} {
    set parents($index) $index
  }
  for {set first 0} {$first < $count} {incr first} {
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      if {[group_of $first] != [group_of $second] \
          && [boxes_touch [lindex $nodes $first 1] [lindex $nodes $second 1]]} {
        set parents([group_of $second]) [group_of $first]
      }
    }
  }
  set main [group_of [expr {$count - 1}]]
  set opens {}
  set loose 0
  for {set index 0} {$index < $count} {incr index} {
    if {[group_of $index] == $main} continue
    set label [lindex $nodes $index 0]
    if {$label eq "wire"} {
      incr loose
    } else {
      lappend opens $label
    }
  }
  if {$loose} {
    lappend opens "$loose pieces of wire"
  }
  return $opens
}

# Changed nets
set rerouted {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "changed net $name is not in the result"
    continue
  }
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    fail "changed net $name has no routed wire"
    continue
  }
  set opens [net_opens $net]
  if {[llength $opens]} {
    fail "changed net $name is open: [join $opens {, }]"
  }
  lappend rerouted [list $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] \
    [expr {[wire_length [$net getWire]] / double($dbu)}] [llength [wire_shapes [$net getWire]]]]
}

# Held nets
# Every other net must keep its wire exactly as stored, and every special
# net its special wires.
set in_names [lsort [lmap net [$in_block getNets] {$net getName}]]
set names [lsort [lmap net [$block getNets] {$net getName}]]
if {$in_names ne $names} {
  fail "the nets of the result differ from those of the input"
}
set held 0
set moved 0
foreach net [$block getNets] {
  set name [$net getName]
  if {$name in $changed} continue
  set in_net [$in_block findNet $name]
  if {$in_net eq "NULL"} continue
  incr held
  if {[$net isSpecial] != [$in_net isSpecial] || [special_boxes $net] ne [special_boxes $in_net]} {
    if {[incr moved] <= 20} {
      fail "special wiring of net $name changed"
    }
  } elseif {[wire_data [$net getWire]] ne [wire_data [$in_net getWire]]} {
    if {[incr moved] <= 20} {
      fail "wire of held net $name changed"
    }
  }
}
if {$moved > 20} {
  fail "[expr {$moved - 20}] more held nets changed"
}
puts "held nets compared: $held, changed: $moved"

# Shapes by layer
# Nets whose stored wires are equal keep every shape, so only the others are
# taken apart into boxes.
proc all_boxes {net} {
  set boxes {}
  if {[$net getWire] ne "NULL"} {
    set boxes [wire_boxes [$net getWire]]
  }
  foreach box [special_boxes $net] {
    if {[lindex $box 1] eq "rect"} {
      lappend boxes [lrange $box 2 6]
    } else {
      lappend boxes {*}[via_boxes [$net getBlock] {*}[lrange $box 1 4]]
    }
  }
  return $boxes
}

set layers [lmap layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  $layer getName
}]
foreach layer $layers {
  set added($layer) 0
  set removed($layer) 0
}
# A mask holds shapes, not nets, so the boxes of every changed net are
# counted together: a contact that passes from one net to another on the
# same spot changes no mask.
set names [lsort -unique [concat [lmap net [$base_block getNets] {$net getName}] $names]]
set counts {}
foreach name $names {
  set before [$base_block findNet $name]
  set after [$block findNet $name]
  if {$before ne "NULL" && $after ne "NULL" && [wire_data [$before getWire]] eq [wire_data [$after getWire]] \
      && [special_boxes $before] eq [special_boxes $after]} continue
  if {$before ne "NULL"} {
    foreach box [all_boxes $before] {
      dict incr counts $box -1
    }
  }
  if {$after ne "NULL"} {
    foreach box [all_boxes $after] {
      dict incr counts $box
    }
  }
}
dict for {box count} $counts {
  set layer [lindex $box 0]
  if {$count > 0} {
    incr added($layer) $count
  } elseif {$count < 0} {
    incr removed($layer) [expr {-$count}]
  }
}

foreach layer $held_layers {
  if {![info exists added($layer)]} {
    error "held layer $layer is not a routing or cut layer"
  }
  if {$added($layer) || $removed($layer)} {
    fail "held layer $layer changed: $added($layer) shapes added, $removed($layer) removed"
  }
}

# Record
set record [open $::env(RDN_METAL_RECORD) w]
puts $record "Metal-only ECO routing: $::env(RDN_METAL_CHECK)"
puts $record "Input: $::env(RDN_METAL_IN)"
puts $record "Shapes counted against: [expr {$base_block eq $in_block ? "the input" : $::env(RDN_METAL_BASE)}]"
puts $record ""
puts $record [format "%-48s %5s %12s %7s" "net rerouted" pins "length (um)" shapes]
foreach row $rerouted {
  puts $record [format "%-48s %5d %12.2f %7d" {*}$row]
}
puts $record ""
puts $record [format "%-8s %8s %8s" layer added removed]
set changed_layers {}
foreach layer $layers {
  puts $record [format "%-8s %8d %8d" $layer $added($layer) $removed($layer)]
  if {$added($layer) || $removed($layer)} {
    lappend changed_layers $layer
  }
}
puts $record ""
puts $record "layers changed: [expr {[llength $changed_layers] ? [join $changed_layers { }] : {none}}]"
puts $record "layers held: [expr {[llength $held_layers] ? [join $held_layers { }] : {none}}]"
puts $record "held nets compared: $held, changed: $moved"
puts $record "failures: [llength $failures]"
foreach message $failures {
  puts $record "  $message"
}
close $record

puts "layers changed: $changed_layers"
if {[llength $failures]} {
  error "[llength $failures] checks of the metal-only route failed, see $::env(RDN_METAL_RECORD)"
}
