# Bad results for the metal-only route's checks, made from a good one

source $::env(RDN_ROOT)/flow/eco_wires.tcl
read_db $::env(RDN_TEST_OUT)/out/final.odb
set block [ord::get_db_block]

set file [open $::env(RDN_TEST_OUT)/nets.txt]
set changed [split [string trim [read $file]] "\n"]
close $file

foreach kind $::env(RDN_TEST_BREAK) {
  switch -- $kind {
    held {
      # A held crossbar wire 50 nm longer
      set done 0
      foreach net [$block getNets] {
        set name [$net getName]
        if {$name in $changed || ![string match u_linebuf/u_xbar/* $name] || [$net getWire] eq "NULL"} continue
        set steps [wire_steps [$net getWire]]
        set index [lsearch -index 0 $steps point]
        lassign [lindex $steps $index] step x y
        lassign [lindex $steps [expr {$index + 1}]] next_step next_x next_y
        if {$next_step ne "point" || $next_y != $y || $next_x <= $x} continue
        lset steps $index [list point [expr {$x - 50}] $y]
        odb::dbWire_destroy [$net getWire]
        encode_wire $net $steps
        puts "broken: held $name"
        set done 1
        break
      }
      if {!$done} {
        error "no held crossbar wire with a west-to-east first segment"
      }
    }
    special {
      # A box added to the power grid
      foreach net [$block getNets] {
        if {[$net getSigType] eq "POWER"} break
      }
      set core [$block getCoreArea]
      odb::dbSBox_create [lindex [$net getSWires] 0] [[$block getTech] findLayer met4] \
        [$core xMin] [$core yMin] [expr {[$core xMin] + 1000}] [expr {[$core yMin] + 1000}] STRIPE
      puts "broken: special [$net getName]"
    }
    open {
      # A pin contact taken off a changed net
      set net [$block findNet [lindex $changed 0]]
      set steps [wire_steps [$net getWire]]
      set index [lsearch -index 1 -glob $steps L1M1*]
      odb::dbWire_destroy [$net getWire]
      encode_wire $net [lreplace $steps $index $index]
      puts "broken: open [$net getName]"
    }
    unrouted {
      # A changed net without its wire
      set net [$block findNet [lindex $changed 1]]
      odb::dbWire_destroy [$net getWire]
      puts "broken: unrouted [$net getName]"
    }
    cell {
      # A cell one site east
      set inst [[lindex [[$block findNet [lindex $changed 2]] getITerms] 0] getInst]
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + 460}] $y
      puts "broken: cell [$inst getName]"
    }
    default {
      error "unknown kind of break: $kind"
    }
  }
}

write_db $::env(RDN_TEST_BAD)
