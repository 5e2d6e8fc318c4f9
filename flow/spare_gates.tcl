# Before the clock tree, with the spare gates held in place

source $::env(RDN_ROOT)/flow/pre_cts.tcl

# The tree builder moves clock gates toward their sinks, and took four of
# the five spare gates out of their channels (trial 50d), where a used
# spare flop's gate could no longer be rewired inside the ECO area. A FIRM
# gate stays where it was made.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_gate_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
if {!$held} {
  error "no spare gate to hold"
}
puts "spare gates held: $held"
