# Pixel input cells by the west pins, for rdn_compact (PRE_RESIZE_TCL)

source $::env(RDN_ROOT)/flow/setup.tcl
global input_members input_ports

set gate [$block findInst $::env(RDN_INPUT_GATE)]
if {$gate eq "NULL"} {
  error "no clock gate $::env(RDN_INPUT_GATE)"
}

# Unpacker and its gate
set input_members [dict create]
foreach inst [$block getInsts] {
  foreach pattern $::env(RDN_INPUT_CELLS) {
    if {[string match $pattern [$inst getName]]} {
      dict set input_members $inst 1
      break
    }
  }
}
dict set input_members $gate 1

set input_ports [dict create]
foreach bterm [$block getBTerms] {
  if {[string match $::env(RDN_INPUT_PORTS) [$bterm getName]]} {
    dict set input_ports $bterm 1
  }
}
if {[dict size $input_ports] == 0} {
  error "no port matches RDN_INPUT_PORTS ($::env(RDN_INPUT_PORTS))"
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  return [regexp {__(buf|inv|clkbuf|clkinv)_\d+$} [$master getName]]
}

# Loads of a net, seen through repeaters: the repeaters passed and the
# pins and ports where the tree ends
proc repeater_tree {net} {
  set repeaters {}
  set leaves {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend leaves $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend repeaters $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [repeater_tree [$output getNet]] more ends
          lappend repeaters {*}$more
          lappend leaves {*}$ends
        }
      }
    } else {
      lappend leaves $inst
    }
  }
  return [list $repeaters $leaves]
}

proc private_tree {net} {
  lassign [repeater_tree $net] repeaters leaves
  foreach leaf $leaves {
    if {![dict exists $::input_members $leaf] && ![dict exists $::input_ports $leaf]} {
      return 0
    }
  }
  return 1
}

# Enable cone
# Logic in front of the gate's enable joins only where every load of its
# output is already a member, so the reset and scan-enable trees stay put.
set frontier [list $gate]
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {$inst eq $gate && [[$iterm getMTerm] getName] ne "GATE"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[dict exists $input_members $source] || [[$source getMaster] isSequential]
            || [[$source getMaster] isBlock] || ![private_tree [$driver getNet]]} continue
        dict set input_members $source 1
        lappend next $source
      }
    }
  }
  set frontier $next
}

# Repeaters
# The placer buffered the port nets and the unpacker's own nets where the
# unpacker used to be. A repeater tree goes along when it only links
# members and pixel ports, otherwise it is left to the resizer.
set roots {}
foreach bterm [dict keys $input_ports] {
  if {[$bterm getIoType] ne "OUTPUT" && [$bterm getNet] ne "NULL"} {
    lappend roots [$bterm getNet]
  }
}
foreach inst [dict keys $input_members] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend roots [$iterm getNet]
    }
  }
}
set repeater_count 0
foreach net [lsort -unique $roots] {
  if {![private_tree $net]} continue
  foreach repeater [lindex [repeater_tree $net] 0] {
    if {![dict exists $input_members $repeater]} {
      dict set input_members $repeater 1
      incr repeater_count
    }
  }
}

set members [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [dict keys $input_members]]
set area 0.0
foreach inst $members {
  set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}

# Box at the west edge
# Twice as tall as wide keeps the farthest corner closest to the pins.
set pins_y {}
foreach bterm [dict keys $input_ports] {
  set box [$bterm getBBox]
  lappend pins_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set middle [expr {([tcl::mathfunc::min {*}$pins_y] + [tcl::mathfunc::max {*}$pins_y]) / 2}]
set box_area [expr {$area / $::env(RDN_INPUT_FILL)}]
set width [expr {$site_width * ceil(sqrt($box_area / 2) / $site_width)}]
set rows [expr {int(ceil($box_area / $width / $row_height))}]
set bottom [expr {$core_y0 + $row_height * ceil(($south_top + $halo - $core_y0) / $row_height)}]
set top [expr {$core_y0 + $row_height * floor(($north_y - $halo - $core_y0) / $row_height)}]
if {$rows * $row_height > $top - $bottom} {
  error "pixel input box needs $rows rows, the band has [expr {round(($top - $bottom) / $row_height)}]"
}
set y0 [expr {$core_y0 + $row_height * round(($middle - $rows * $row_height / 2 - $core_y0) / $row_height)}]
set y0 [expr {min(max($y0, $bottom), $top - $rows * $row_height)}]
set y1 [expr {$y0 + $rows * $row_height}]
set x0 $core_x0
set x1 [expr {$x0 + $width}]

# Members spread over the box
# Columns are cut by x and filled by y in the order the global placer left
# the cells, so neighbours stay neighbours. Moved only to the nearest point
# of the box, the cells formed one solid block in its corner, and global
# routing overflowed there.
set located [lmap inst $members {list $inst {*}[$inst getLocation]}]
set columns [expr {max(1, int(round(sqrt([llength $members] * $width / ($y1 - $y0)))))}]
set per_column [expr {int(ceil([llength $members] / double($columns)))}]
set located [lsort -integer -index 1 $located]
for {set column 0} {$column < $columns} {incr column} {
  set cells [lsort -integer -index 2 \
    [lrange $located [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
  set center [expr {$x0 + ($column + 0.5) * $width / $columns}]
  set pitch [expr {($rows - 1) / double(max(1, [llength $cells]))}]
  set index 0
  foreach entry $cells {
    set inst [lindex $entry 0]
    set cell_width [um [[$inst getMaster] getWidth]]
    set x [expr {$site_width * round(($center - $cell_width / 2) / $site_width)}]
    set x [expr {min(max($x, $x0), $x1 - $cell_width)}]
    set y [expr {$y0 + $row_height * int(($index + 0.5) * $pitch)}]
    $inst setLocation [dbu $x] [dbu $y]
    incr index
  }
}

# No region
# The legalizer keeps every cell outside a group off a region's sites, of
# either region type, so a region here would empty the box of other cells.
# The members are placed and left free, and the legalizers after this step
# move them little.

# Scan chains
# The chains were stitched by location before this step, so every moved
# flop would pull two links back across the band. Each chain takes its
# moved flops out and starts with them, next to its scan_in pin.
set restitched 0
for {set chain 0} {[set head [$block findInst scan_in_buffer_$chain]] ne "NULL"} {incr chain} {
  set tail [$block findInst scan_out_buffer_$chain]
  if {$tail eq "NULL"} {
    error "scan chain $chain has no scan_out_buffer_$chain"
  }
  set moved {}
  set kept {}
  set net [[$head findITerm X] getNet]
  while {1} {
    set flop {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
        set flop [$iterm getInst]
      }
    }
    if {$flop eq {}} break
    if {[dict exists $input_members $flop]} {
      lappend moved $flop
    } else {
      lappend kept $flop
    }
    set net [[$flop findITerm Q] getNet]
  }
  if {[[$tail findITerm A] getNet] ne $net} {
    error "scan chain $chain does not end at scan_out_buffer_$chain"
  }
  if {![llength $moved]} continue
  set order [concat $moved $kept]
  if {[string match *reset_sync/stage* [[lindex $order end] getName]]} {
    error "scan chain $chain would end at synchronizer flop [[lindex $order end] getName]"
  }

  set link [[$head findITerm X] getNet]
  foreach flop $order {
    set scan_input [$flop findITerm SCD]
    $scan_input disconnect
    $scan_input connect $link
    set link [[$flop findITerm Q] getNet]
  }
  [$tail findITerm A] disconnect
  [$tail findITerm A] connect $link
  incr restitched [llength $moved]
}
if {$chain == 0} {
  error "no scan chains (scan_in_buffer_0) found"
}

puts [format "pixel input: %d cells (%d repeaters), %.0f um2, in %.2f x %.2f um at (%.2f, %.2f), %d flops moved to the heads of %d chains" \
  [llength $members] $repeater_count $area $width [expr {$y1 - $y0}] $x0 $y0 $restitched $chain]
