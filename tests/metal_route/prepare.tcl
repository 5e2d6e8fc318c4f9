# Test input of the metal-only route, a few crossbar nets without their wires

source $::env(RDN_ROOT)/flow/eco_wires.tcl
read_db $::env(RDN_TEST_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count $::env(RDN_TEST_NETS)

# Candidates
# Signal nets of the crossbar between 30 and 300 um, with two to six cell
# pins and no port, taken at even steps through the sorted names.
set candidates {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match u_linebuf/u_xbar/* $name] || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  if {[$net getWire] eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] > 6} continue
  set length [expr {[wire_length [$net getWire]] / double($dbu)}]
  if {$length >= 30 && $length <= 300} {
    lappend candidates [list $name $length]
  }
}
set candidates [lsort -index 0 $candidates]
if {[llength $candidates] < $count} {
  error "only [llength $candidates] candidate nets for $count"
}

set step [expr {[llength $candidates] / $count}]
set file [open $::env(RDN_TEST_OUT)/nets.txt w]
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $candidates [expr {$index * $step}]] name length
  set net [$block findNet $name]
  puts [format "changed: %s, %d pins, %.1f um" $name [llength [$net getITerms]] $length]
  puts $file $name
  odb::dbWire_destroy [$net getWire]
}
close $file

write_db $::env(RDN_TEST_OUT)/in.odb
