# Clock and repair cells of a database (RDN_ODB), for run records: clock
# gates, clock buffers and inverters that drive a clock net, chain cells of
# the balancing (balance_*) and of the trunk (trunk_delay_*), and hold
# buffers (dlygate4sd3_1, the cell that the flow's hold repair inserts)

if {![info exists ::env(RDN_ODB)] || [catch {read_db $::env(RDN_ODB)} message]} {
  puts "FAIL: clock cells (cannot read the database named by RDN_ODB)"
  exit 1
}
set block [ord::get_db_block]
array set count {cells 0 gates 0 clock_buffers 0 balance_chain 0 trunk_chain 0 hold_buffers 0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [regexp {tapvpwrvgnd|fill|decap|diode} $master]} continue
  incr count(cells)
  if {[string match *sdlclkp* $master]} {
    incr count(gates)
  }
  if {[regexp {__clk(buf|inv)} $master]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        incr count(clock_buffers)
        break
      }
    }
  }
  if {[string match *balance_* $name]} {
    incr count(balance_chain)
  }
  if {[string match trunk_delay_* $name]} {
    incr count(trunk_chain)
  }
  if {[string match *dlygate4sd3_1 $master]} {
    incr count(hold_buffers)
  }
}
if {$count(gates) == 0} {
  puts "FAIL: clock cells (no clock gate in $::env(RDN_ODB))"
  exit 1
}
foreach key {cells gates clock_buffers balance_chain trunk_chain hold_buffers} {
  puts [format "clock cells: %-14s %6d" $key $count($key)]
}
