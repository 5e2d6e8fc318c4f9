# After global routing, with the spare cells' output stubs

source $::env(RDN_ROOT)/flow/antenna.tcl

# Output stubs
# A spare output reads nothing in revision A, so the router would give it no
# contact, and using the spare in a metal-only revision would add one. Each
# such pin gets the router's own contact (L1M1_PR_MR) at its preferred
# access point and a met1 pad of the layer's minimum area, so that revision
# B can reach it on met1. The shapes are the special wiring of a net of
# their own (the output's net name with _stub), since the detailed router
# crashed in its antenna rounds on a special net with a cell pin (trial
# 50f). Each stub
# also gets blockages on met1 and mcon, which flow/spare_blockages.tcl takes
# out after the last routing round. The stubs are made here, in the
# global-route session, because pin access loads the design into the
# detailed router, which in the detailed-route session then kept that copy
# and routed through every stub made after it (trials 50d and 50e).
pin_access

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set contact [$tech findVia L1M1_PR_MR]
set met1 [$tech findLayer met1]
set mcon [$tech findLayer mcon]
set pad_x 185
set pad_y 115
set stubs 0
foreach net [$block getNets] {
  if {![string match spare_* [$net getName]] || [$net isSpecial]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]]} continue
  set iterm [lindex $iterms 0]
  if {![$iterm isOutputSignal]} {
    error "spare net [$net getName] has one pin, and it is no output"
  }
  set points [$iterm getPrefAccessPoints]
  if {![llength $points]} {
    error "no access point on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  # Access points are kept in the cell's placed orientation, from its
  # lower-left corner.
  lassign [[lindex $points 0] getPoint] x y
  set box [[$iterm getInst] getBBox]
  set x [expr {[$box xMin] + $x}]
  set y [expr {[$box yMin] + $y}]
  set on_pin 0
  foreach shape [$iterm getGeometries] {
    lassign $shape layer rect
    if {[$layer getName] eq "li1" && $x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
      set on_pin 1
    }
  }
  if {!$on_pin} {
    error "the access point of [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is off its pin"
  }
  set stub [odb::dbNet_create $block [$net getName]_stub]
  $stub setSpecial
  set wire [odb::dbSWire_create $stub FIXED]
  odb::dbSBox_create $wire $contact $x $y NONE
  odb::dbSBox_create $wire $met1 [expr {$x - $pad_x}] [expr {$y - $pad_y}] [expr {$x + $pad_x}] [expr {$y + $pad_y}] COREWIRE
  odb::dbObstruction_create $block $met1 [expr {$x - $pad_x}] [expr {$y - $pad_y}] [expr {$x + $pad_x}] [expr {$y + $pad_y}]
  odb::dbObstruction_create $block $mcon [expr {$x - 85}] [expr {$y - 85}] [expr {$x + 85}] [expr {$y + 85}]
  incr stubs
}
if {!$stubs} {
  error "no spare output to stub"
}
puts "spare stubs: $stubs"
