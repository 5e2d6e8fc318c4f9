# Scan chains stitched by location, after global placement

# ORFS sources its hooks inside a procedure, so what the procedures here
# share is declared global.
global block dbu buffer_master

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# Flops of the reset synchronizers. They are scanned like any other flop,
# but none may end a chain. The first stage can go metastable, and as the
# last flop it would reach scan_out in functional mode too, where nothing
# blocks the path.
set synchronizer_pattern {*reset_sync/stage*}

# Scan flops
# Clock gates are sequential too, but they have GCLK and no scan input.
set flops {}
set synchronizers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[$inst findITerm GCLK] ne "NULL"} continue
  if {[$inst findITerm SCD] eq "NULL"} {
    error "flop [$inst getName] ([$master getName]) is not a scan flop"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[string match $synchronizer_pattern [$inst getName]]} {
    incr synchronizers
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "only $flop_count scan flops for $chain_count chains"
}
if {$synchronizers == 0} {
  error "no synchronizer flop matches $synchronizer_pattern"
}

proc port_center {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Chain order
# The flops are cut by y into eight bands of equal count, lowest band to
# scan_in[0], so lengths differ by at most one. Nearly every flop lies in
# the logic band between the macro rows, which makes each band a thin strip
# across the die. A strip is first walked in 10 um columns, up one column
# and down the next, and then improved by 2-opt (reversing a stretch of at
# most 60 flops wherever that shortens the path, with both ports fixed).
# The 2-opt pass matters most for the outer bands, which also hold the
# fenced read-capture flops and the write-data flops of the outer channels.
# On the first placement it took the estimate from 136 to 95 mm in all.
proc serpentine {members} {
  set columns {}
  foreach flop $members {
    dict lappend columns [expr {int(floor([lindex $flop 1] / 10.0))}] $flop
  }
  set order {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set stack [lsort -real -index 2 [dict get $columns $column]]
    if {!$upward} {
      set stack [lreverse $stack]
    }
    lappend order {*}$stack
    set upward [expr {!$upward}]
  }
  return $order
}

proc two_opt {points window} {
  set count [llength $points]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set order {}
  for {set index 0} {$index < $count} {incr index} {
    lappend order $index
  }
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set a 0} {$a < $count - 3} {incr a} {
      set ax [lindex $xs $a]
      set ay [lindex $ys $a]
      set nx [lindex $xs [expr {$a + 1}]]
      set ny [lindex $ys [expr {$a + 1}]]
      set first [expr {abs($ax - $nx) + abs($ay - $ny)}]
      set last [expr {min($count - 2, $a + $window)}]
      for {set b [expr {$a + 2}]} {$b <= $last} {incr b} {
        set bx [lindex $xs $b]
        set by [lindex $ys $b]
        set cx [lindex $xs [expr {$b + 1}]]
        set cy [lindex $ys [expr {$b + 1}]]
        set gain [expr {$first + abs($bx - $cx) + abs($by - $cy)
          - abs($ax - $bx) - abs($ay - $by) - abs($nx - $cx) - abs($ny - $cy)}]
        if {$gain > 1e-6} {
          set start [expr {$a + 1}]
          set xs [lreplace $xs $start $b {*}[lreverse [lrange $xs $start $b]]]
          set ys [lreplace $ys $start $b {*}[lreverse [lrange $ys $start $b]]]
          set order [lreplace $order $start $b {*}[lreverse [lrange $order $start $b]]]
          set nx [lindex $xs $start]
          set ny [lindex $ys $start]
          set first [expr {abs($ax - $nx) + abs($ay - $ny)}]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $order
}

set flops [lsort -real -index 2 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  set members [serpentine [lrange $flops $start [expr {$start + $size - 1}]]]
  incr start $size

  set points [list [port_center "scan_in\[$chain\]"]]
  foreach flop $members {
    lappend points [lrange $flop 1 2]
  }
  lappend points [port_center "scan_out\[$chain\]"]
  set order [two_opt $points 60]
  set members [lmap index [lrange $order 1 end-1] {lindex $members [expr {$index - 1}]}]

  # A spare flop has no clock in the functional mode, so it may not come
  # first or last, and a synchronizer flop may not come last. The nearest
  # ordinary flop is moved to each end.
  set position 0
  while {$position < [llength $members] && [string match spare_* [[lindex $members $position 0] getName]]} {
    incr position
  }
  if {$position >= [llength $members]} {
    error "chain $chain holds only spare flops"
  }
  set members [concat [list [lindex $members $position]] [lreplace $members $position $position]]
  set position [expr {[llength $members] - 1}]
  while {$position >= 0 && ([string match $synchronizer_pattern [[lindex $members $position 0] getName]]
      || [string match spare_* [[lindex $members $position 0] getName]])} {
    incr position -1
  }
  if {$position < 1} {
    error "chain $chain holds only synchronizer and spare flops"
  }
  set members [concat [lreplace $members $position $position] [list [lindex $members $position]]]
  lappend chains $members
}

# Port buffers
# The flow buffered every port before placement, when the scan ports had no
# load and a tie, so the chains get their own buffers here. Each is put at
# its port, and the detailed placer legalizes it.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
if {$buffer_master eq "NULL"} {
  error "no sky130_fd_sc_hd__buf_2 in the libraries"
}
set core [$block getCoreArea]

proc port_buffer {name port_name x} {
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  if {$inst eq "NULL"} {
    error "instance $name exists already"
  }
  set y [expr {round([lindex [port_center $port_name] 1] * $::dbu) - [$::buffer_master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

# Removes the tie cell behind a driver pin, with any buffers between. A
# tie cell that still drives other nets stays.
proc remove_tie {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match sky130_fd_sc_hd__conb_* $master]} {
    $iterm disconnect
    foreach other [$inst getITerms] {
      if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
        return
      }
    }
    odb::dbInst_destroy $inst
  } elseif {[string match sky130_fd_sc_hd__buf_* $master]} {
    set net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    set rest [$net getITerms]
    if {[llength $rest] == 1 && [[lindex $rest 0] isOutputSignal] && ![llength [$net getBTerms]]} {
      remove_tie [lindex $rest 0]
      odb::dbNet_destroy $net
    }
  } else {
    error "a scan port is driven by [$inst getName] ($master), not by a tie cell"
  }
}

# Stitching
set total_wire 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [new_net "scan_in\[$chain\]"]
  }
  set buffer [port_buffer scan_in_buffer_$chain "scan_in\[$chain\]" [$core xMin]]
  [$buffer findITerm A] connect [$scan_in getNet]
  set link [new_net scan_in_buffered_$chain]
  [$buffer findITerm X] connect $link

  set wire 0.0
  set longest 0.0
  set previous [list {} {*}[port_center "scan_in\[$chain\]"]]
  foreach flop $members {
    set inst [lindex $flop 0]
    set hop [distance [lrange $previous 1 2] [lrange $flop 1 2]]
    set wire [expr {$wire + $hop}]
    set longest [expr {max($longest, $hop)}]
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $link

    # Every flop hands on its true output, so no chain inverts.
    set output [$inst findITerm Q]
    if {$output eq "NULL"} {
      error "scan flop [$inst getName] has no Q output"
    }
    if {[$output getNet] eq "NULL"} {
      $output connect [new_net scan_link_[$inst getId]]
    }
    set link [$output getNet]
    set previous $flop
  }
  set wire [expr {$wire + [distance [lrange $previous 1 2] [port_center "scan_out\[$chain\]"]]}]

  # The RTL ties scan_out low. The tie cells go, and a buffer from the
  # last flop drives the port.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  if {$port_net eq "NULL"} {
    set port_net [new_net "scan_out\[$chain\]"]
    $scan_out connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    remove_tie $iterm
  }
  set buffer [port_buffer scan_out_buffer_$chain "scan_out\[$chain\]" \
    [expr {[$core xMax] - [$buffer_master getWidth]}]]
  [$buffer findITerm A] connect $link
  [$buffer findITerm X] connect $port_net

  set total_wire [expr {$total_wire + $wire}]
  puts [format "scan chain %d: %d flops, %.2f mm, longest hop %.0f um, last %s" \
    $chain [llength $members] [expr {$wire / 1000.0}] $longest [[lindex $members end 0] getName]]
}
puts [format "scan chains: %d flops (%d of them in synchronizers) in %d chains, %.2f mm" \
  $flop_count $synchronizers $chain_count [expr {$total_wire / 1000.0}]]

# Every flop on exactly one chain, every scan port connected
set seen {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL" || [$inst findITerm GCLK] ne "NULL"} continue
  set net [$scan_input getNet]
  if {$net eq "NULL"} {
    error "scan flop [$inst getName] has an open scan input"
  }
  if {$net eq [[$inst findITerm Q] getNet]} {
    error "scan flop [$inst getName] was left out of every chain"
  }
  if {[dict exists $seen $net]} {
    error "scan flops [$inst getName] and [dict get $seen $net] share one scan input"
  }
  dict set seen $net [$inst getName]
}
if {[dict size $seen] != $flop_count} {
  error "[dict size $seen] scan flops stitched, expected $flop_count"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
      error "port $port is not connected to its chain"
    }
  }
}
