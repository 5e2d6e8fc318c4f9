# Function cells of one placed database (RDN_ODB) that stand elsewhere in
# another (RDN_REFERENCE_ODB), by name: count, largest and mean displacement.
# Buffers that placement's repair adds take new numbers in every run, so
# only cells named by synthesis are compared.

proc fail {message} {
  puts "FAIL: placement comparison ($message)"
  exit 1
}
foreach name {RDN_ODB RDN_REFERENCE_ODB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name does not name a readable database"
  }
}

set reference_db [odb::dbDatabase_create]
odb::read_db $reference_db $::env(RDN_REFERENCE_ODB)
set reference [[$reference_db getChip] getBlock]
read_db $::env(RDN_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set common 0
set moved 0
set total 0.0
set largest {0.0 none}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set leaf [lindex [split [$inst getName] /] end]
  if {[regexp {^(wire|place|split|rebuffer|load_slew|max_length|max_cap|input|output|clone|hold|spare_|PHY_|TAP_|ANTENNA)} $leaf]} continue
  set other [$reference findInst [$inst getName]]
  if {$other eq "NULL"} continue
  incr common
  lassign [$inst getLocation] x y
  lassign [$other getLocation] x0 y0
  set distance [expr {(abs($x - $x0) + abs($y - $y0)) / $dbu}]
  if {$distance > 0} {
    incr moved
    set total [expr {$total + $distance}]
    if {$distance > [lindex $largest 0]} {
      set largest [list $distance [$inst getName]]
    }
  }
}
if {!$common} {
  fail "no cell of one database is in the other"
}
puts [format "placement comparison: %d cells in both, %d moved, largest %.2f um (%s), mean of the moved %.2f um" \
  $common $moved {*}$largest [expr {$moved ? $total / $moved : 0.0}]]
