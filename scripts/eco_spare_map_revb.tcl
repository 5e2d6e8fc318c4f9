# Revision B's copied gates mapped onto the spare types
#
# RDN_REVB_ODB names a revision B database from the cell-adding ECO, and
# RDN_SPARE_WORK the folder for the patch, the mapped patch and the logs.

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/eco_patch_export.tcl

read_db $::env(RDN_REVB_ODB)
set block [ord::get_db_block]
set work $::env(RDN_SPARE_WORK)
file mkdir $work

# Copied gates only, not the tap and receiving buffers
set names {}
foreach inst [$block getInsts] {
  if {[regexp {^u_linebuf/u_xbar/eco_[0-9]+$} [$inst getName]]} {
    lappend names [$inst getName]
  }
}
puts "copied gates: [llength $names]"
if {[llength $names] == 0} {
  puts "FAIL: no copied gates in $::env(RDN_REVB_ODB)"
  exit 1
}

set patch $work/revb_patch.v
eco_patch_export $names revb_patch $patch

if {[catch {exec python3 $root/eco/spare_map.py --work $work/map $patch revb_patch \
    $work/revb_patch_spare.v >@ stdout 2>@ stderr}]} {
  puts "FAIL: spare map of $patch"
  exit 1
}
