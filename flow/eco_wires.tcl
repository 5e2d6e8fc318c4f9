# Wire shapes of routed nets, shared by the metal-only ECO sessions

# A wire as a list of steps: {path LAYER TYPE}, {rule WIDTH}, {point X Y},
# {point X Y EXT}, {techvia NAME}, {via NAME}, {rect DX1 DY1 DX2 DY2},
# {iterm INST PIN} and {bterm NAME}. The decoder gives no RECT in Tcl, so a
# patch is read from the raw wire (opcode 14 and three operands of
# opcode 11).
proc wire_steps {wire} {
  set steps {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_RULE {
        lappend steps [list rule [[$decoder getRule] getWidth]]
      } \
      $odb::dbWireDecoder_POINT {
        lappend steps [concat point [$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lappend steps [concat point [$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend steps [list techvia [[$decoder getTechVia] getName]]
      } \
      $odb::dbWireDecoder_VIA {
        lappend steps [list via [[$decoder getVia] getName]]
      } \
      $odb::dbWireDecoder_RECT {
        set index [$decoder getJunctionId]
        set codes [lmap offset {0 1 2 3} {expr {[$wire getOpcode [expr {$index + $offset}]] & 31}}]
        if {$codes ne {14 11 11 11}} {
          error "wire of [[$wire getNet] getName]: the patch at index $index has opcodes $codes"
        }
        lappend steps [concat rect [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
      } \
      $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } \
      $odb::dbWireDecoder_BTERM {
        lappend steps [list bterm [[$decoder getBTerm] getName]]
      } \
      default {
        error "wire of [[$wire getNet] getName] has opcode $opcode (a junction, short or virtual wire), which is not handled"
      }
  }
  return $steps
}

# Shapes of a wire's steps, as {rect LAYER X1 Y1 X2 Y2} or {techvia NAME X Y}
# and {via NAME X Y}, in the order and geometry of odb's own shape iterator,
# which Tcl cannot reach. A segment takes half the layer width (or its
# rule's) on each side and at an end without an extension, and a repeated
# point with no extension is a square.
proc step_shapes {block steps} {
  set tech [$block getTech]
  set shapes {}
  set has_width 0
  set x 0
  set y 0
  foreach step $steps {
    switch -- [lindex $step 0] {
      path {
        set layer [$tech findLayer [lindex $step 1]]
        set half [expr {[$layer getWidth] / 2}]
        set points 0
      }
      rule {
        set half [expr {[lindex $step 1] / 2}]
        set has_width 1
      }
      point {
        lassign $step kind next_x next_y next_ext
        set next_has_ext [expr {$next_ext ne ""}]
        if {!$next_has_ext} {
          set next_ext 0
        }
        if {[incr points] == 1} {
          lassign [list $next_x $next_y $next_ext $next_has_ext] x y ext has_ext
          continue
        }
        if {$next_x == $x && $next_y == $y} {
          if {$next_has_ext} {
            set ext $next_ext
            set has_ext 1
          } elseif {$has_ext} {
            set ext 0
            set has_ext 0
          } else {
            lappend shapes [list rect [$layer getName] [expr {$x - $half}] [expr {$y - $half}] \
              [expr {$x + $half}] [expr {$y + $half}]]
          }
          continue
        }
        set vertical [expr {$next_x == $x}]
        set side $half
        if {!$has_width && $vertical != ([$layer getDirection] eq "VERTICAL")} {
          set side [expr {[$layer getWrongWayWidth] / 2}]
        }
        set start [expr {$has_ext ? $ext : $half}]
        set end [expr {$next_has_ext ? $next_ext : $half}]
        if {$vertical && $next_y > $y} {
          set box [list [expr {$x - $side}] [expr {$y - $start}] [expr {$x + $side}] [expr {$next_y + $end}]]
        } elseif {$vertical} {
          set box [list [expr {$x - $side}] [expr {$next_y - $end}] [expr {$x + $side}] [expr {$y + $start}]]
        } elseif {$next_x > $x} {
          set box [list [expr {$x - $start}] [expr {$y - $side}] [expr {$next_x + $end}] [expr {$y + $side}]]
        } else {
          set box [list [expr {$next_x - $end}] [expr {$y - $side}] [expr {$x + $start}] [expr {$y + $side}]]
        }
        lappend shapes [concat rect [$layer getName] $box]
        lassign [list $next_x $next_y $next_ext $next_has_ext] x y ext has_ext
      }
      techvia -
      via {
        lassign $step kind name
        lappend shapes [list $kind $name $x $y]
        # The wire leaves the via on the layer other than the one it came in on
        set via [expr {$kind eq "techvia" ? [$tech findVia $name] : [$block findVia $name]}]
        if {$via eq "NULL"} {
          error "no via $name in block [$block getName]"
        }
        if {[[$via getTopLayer] getName] eq [$layer getName]} {
          set layer [$via getBottomLayer]
        } else {
          set layer [$via getTopLayer]
        }
        if {!$has_width} {
          set half [expr {[$layer getWidth] / 2}]
        }
        set ext 0
        set has_ext 0
      }
      rect {
        lassign $step kind x1 y1 x2 y2
        lappend shapes [list rect [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    }
  }
  return $shapes
}

proc wire_shapes {wire} {
  return [step_shapes [$wire getBlock] [wire_steps $wire]]
}

# A new wire on a net from steps, with layers, vias and pins found by name
# in the net's own block
proc encode_wire {net steps} {
  set block [$net getBlock]
  set tech [$block getTech]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach step $steps {
    lassign $step kind first second
    switch -- $kind {
      path {
        $encoder newPath [$tech findLayer $first] $second
      }
      point {
        $encoder addPoint {*}[lrange $step 1 end]
      }
      techvia {
        $encoder addTechVia [$tech findVia $first]
      }
      via {
        $encoder addVia [$block findVia $first]
      }
      rect {
        $encoder addRect {*}[lrange $step 1 end]
      }
      iterm {
        $encoder addITerm [[$block findInst $first] findITerm $second]
      }
      bterm {
        $encoder addBTerm [$block findBTerm $first]
      }
      default {
        error "a wire step of kind $kind is not written: $step"
      }
    }
  }
  $encoder end
  return $wire
}

# The raw opcodes and operands of a wire, for an exact comparison
proc wire_data {wire} {
  if {$wire eq "NULL"} {
    return {}
  }
  set data {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}

# Centre-line length of a wire in database units
proc wire_length {wire} {
  set length 0
  set last {}
  foreach step [wire_steps $wire] {
    if {[lindex $step 0] eq "path"} {
      set last {}
    } elseif {[lindex $step 0] eq "point"} {
      lassign $step kind x y
      if {[llength $last]} {
        incr length [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
    }
  }
  return $length
}

# A via's boxes at (x, y), as {LAYER X1 Y1 X2 Y2}
proc via_boxes {block kind name x y} {
  if {$kind eq "techvia"} {
    set via [[$block getTech] findVia $name]
  } else {
    set via [$block findVia $name]
  }
  if {$via eq "NULL"} {
    error "no via $name in block [$block getName]"
  }
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}

# Every shape of a wire as a layer box, vias split into their layers
proc wire_boxes {wire} {
  set block [$wire getBlock]
  set boxes {}
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "rect"} {
      lappend boxes [lrange $shape 1 end]
    } else {
      lappend boxes {*}[via_boxes $block {*}$shape]
    }
  }
  return $boxes
}

# Special wires of a net, one entry a box
proc special_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        set kind techvia
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
          set kind via
        }
        lappend boxes [concat [$swire getWireType] $kind [$via getName] [$box getViaXY] [$box getWireShapeType]]
      } else {
        lappend boxes [list [$swire getWireType] rect [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax] [$box getWireShapeType] [$box getDirection]]
      }
    }
  }
  return $boxes
}

# Whether two lists of layer boxes overlap or touch on a common layer
proc boxes_touch {first second} {
  foreach a $first {
    lassign $a layer x1 y1 x2 y2
    foreach b $second {
      if {[lindex $b 0] eq $layer && $x1 <= [lindex $b 3] && [lindex $b 1] <= $x2 \
          && $y1 <= [lindex $b 4] && [lindex $b 2] <= $y2} {
        return 1
      }
    }
  }
  return 0
}

# A pin's shapes as layer boxes
proc pin_boxes {iterm} {
  set boxes {}
  foreach pair [$iterm getGeometries] {
    lassign $pair layer rect
    lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $boxes
}
