# Soft keep-outs before global placement, for the compact derivative

# Read edges
# In a band of about 420 um the placer packed the detail windows against the
# south read edge, and global routing then overflowed on the vertical layers
# in the g-cell row above that edge (52 left after 30 rounds), beside the
# dout1 pins. Logic is kept off the first rows along each read edge, across
# the whole core width, except over the dout1 span of each macro, where the
# read-capture fence goes after global placement. The strips are soft: a
# hard blockage over the rows fails the legalizer's check on the well taps
# already placed in them.

source $::env(RDN_ROOT)/flow/setup.tcl

proc snap_up {y} {
  return [expr {$::core_y0 + $::row_height * ceil(($y - $::core_y0) / $::row_height - 1e-6)}]
}

proc snap_down {y} {
  return [expr {$::core_y0 + $::row_height * floor(($y - $::core_y0) / $::row_height + 1e-6)}]
}

set rows $::env(RDN_READ_EDGE_ROWS)

# dout1 span of each row's macros
set spans [dict create south {} north {}]
foreach macro [bank_macros] {
  set pins_x {}
  foreach iterm [$macro getITerms] {
    if {[string match dout1* [[$iterm getMTerm] getName]]} {
      lappend pins_x [um [[$iterm getBBox] xMin]] [um [[$iterm getBBox] xMax]]
    }
  }
  if {![llength $pins_x]} {
    error "no dout1 pins on [$macro getName]"
  }
  set x0 [expr {$site_width * floor([tcl::mathfunc::min {*}$pins_x] / $site_width)}]
  set x1 [expr {$site_width * ceil([tcl::mathfunc::max {*}$pins_x] / $site_width)}]
  set row [expr {[$macro getOrient] eq "MX" ? "north" : "south"}]
  dict lappend spans $row [list $x0 $x1]
}

# Strips between the spans
set south_y0 $south_top
set south_y1 [expr {[snap_up [expr {$south_top + $halo}]] + $rows * $row_height}]
set north_y1 $north_y
set north_y0 [expr {[snap_down [expr {$north_y - $halo}]] - $rows * $row_height}]
set count 0
set area 0.0
foreach row {south north} {
  set y0 [set ${row}_y0]
  set y1 [set ${row}_y1]
  set x $core_x0
  foreach span [lsort -real -index 0 [dict get $spans $row]] {
    lassign $span x0 x1
    if {$x0 > $x} {
      [odb::dbBlockage_create $block [dbu $x] [dbu $y0] [dbu $x0] [dbu $y1]] setSoft
      set area [expr {$area + ($x0 - $x) * ($y1 - $y0)}]
      incr count
    }
    set x $x1
  }
  [odb::dbBlockage_create $block [dbu $x] [dbu $y0] [dbu $core_x1] [dbu $y1]] setSoft
  set area [expr {$area + ($core_x1 - $x) * ($y1 - $y0)}]
  incr count
}
puts [format "read edges: %d soft keep-out strips, %.0f um2, south y %.2f to %.2f, north y %.2f to %.2f" \
  $count $area $south_y0 $south_y1 $north_y0 $north_y1]

# Register file
# The register file packs itself against the north pins. In the bus channel
# between the north macros it overflowed the channel's vertical tracks, which
# also carry the register bus and the write ports of banks 2 and 4. Kept out
# of the channel alone, it gathered in the north outer channel by the pins,
# and the write wires of bank 4 then crossed bank 2 (5,420 tracks of
# overflow). With RDN_KEEPOUT_NORTH set, logic stays out of the bus channel
# column and the whole north outer channel, so the register file sits in the
# band below the channel's mouth.
if {$::env(RDN_KEEPOUT_NORTH)} {
  lassign [channel_span 2] west east
  set outer_bottom [expr {$north_y + $macro_height}]
  [odb::dbBlockage_create $block [dbu $west] [dbu $north_y] [dbu $east] [dbu $outer_bottom]] setSoft
  [odb::dbBlockage_create $block [dbu $core_x0] [dbu $outer_bottom] [dbu $core_x1] [dbu $core_y1]] setSoft
  puts [format "north: soft keep-outs over the bus channel x %.2f to %.2f and the outer channel y %.2f to %.2f" \
    $west $east $outer_bottom $core_y1]
}
