# After the last routing round: the blockages that kept the router off the
# spare outputs' stubs go, and the stubs stay

set block [ord::get_db_block]
set stubs {}
foreach net [$block getNets] {
  if {![string match spare_*_stub [$net getName]] || ![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        dict set stubs mcon,[expr {$x - 85}],[expr {$y - 85}],[expr {$x + 85}],[expr {$y + 85}] 1
      } else {
        dict set stubs [[$box getTechLayer] getName],[$box xMin],[$box yMin],[$box xMax],[$box yMax] 1
      }
    }
  }
}
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set key [[$box getTechLayer] getName],[$box xMin],[$box yMin],[$box xMax],[$box yMax]
  if {[dict exists $stubs $key]} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {!$removed} {
  error "no stub blockage found"
}
puts "stub blockages removed: $removed"
