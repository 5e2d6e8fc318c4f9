# Read-capture fences and the ECO region, made after global placement
# The global placer runs each fence as a region of its own and weighs the
# regions' overflow equally, so with eleven small fences its timing-driven
# repair started on the unspread netlist. The fences are therefore made here,
# each member is moved into its fence, and the detailed placer keeps them
# there from now on.

source $::env(RDN_ROOT)/flow/setup.tcl
set macros [bank_macros]

proc snap_up {y} {
  return [expr {$::core_y0 + $::row_height * ceil(($y - $::core_y0) / $::row_height - 1e-6)}]
}

proc snap_down {y} {
  return [expr {$::core_y0 + $::row_height * floor(($y - $::core_y0) / $::row_height + 1e-6)}]
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# Makes an exclusive region of the boxes and moves each member to the
# nearest point inside it.
proc make_fence {name insts boxes} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
    lassign [$inst getLocation] x y
    set x [um $x]
    set y [um $y]
    set width [um [[$inst getMaster] getWidth]]
    set height [um [[$inst getMaster] getHeight]]
    set best {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set inside_x [expr {min(max($x, $x0), $x1 - $width)}]
      set inside_y [expr {min(max($y, $y0), $y1 - $height)}]
      set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $inside_x $inside_y]
      }
    }
    $inst setLocation [dbu [lindex $best 1]] [dbu [lindex $best 2]]
  }
}

# Read-capture fences
# dout1 drives at most 27.6 fF and has half a cycle to reach its capture
# flop, so the cells on dout1 and the flops they feed are fenced along the
# read edge, over the span of the dout1 pins. The flops are wide and fit only
# one to each gap between taps, so the fence is sized for a quarter fill and
# at least four rows, which the legalizer needs.
for {set bank 0} {$bank < 10} {incr bank} {
  set macro [lindex $macros $bank]
  set members {}
  set pins_x {}
  foreach iterm [$macro getITerms] {
    if {![string match dout1* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend pins_x [um [[$iterm getBBox] xMin]] [um [[$iterm getBBox] xMax]]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $macro || ![$load isInputSignal]} continue
      lappend members $inst
      if {[[$inst getMaster] isSequential]} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach next [[$output getNet] getITerms] {
          if {[$next isInputSignal] && [[[$next getInst] getMaster] isSequential]} {
            lappend members [$next getInst]
          }
        }
      }
    }
  }
  set members [lsort -unique $members]
  if {![llength $members]} {
    error "bank $bank: no read-capture cells on dout1"
  }
  set x0 [expr {$site_width * floor([tcl::mathfunc::min {*}$pins_x] / $site_width)}]
  set x1 [expr {$site_width * ceil([tcl::mathfunc::max {*}$pins_x] / $site_width)}]
  set rows [expr {max(4, int(ceil([cell_area $members] / 0.25 / ($x1 - $x0) / $row_height)))}]
  if {[bank_row $bank] eq "south"} {
    set y0 [snap_up [expr {$south_top + $halo}]]
    set y1 [expr {$y0 + $rows * $row_height}]
  } else {
    set y1 [snap_down [expr {$north_y - $halo}]]
    set y0 [expr {$y1 - $rows * $row_height}]
  }
  make_fence read_capture_$bank $members [list [list $x0 $y0 $x1 $y1]]

  # Capture cells over their pins
  # Left where the global placer put them, the flops of bank 9 lay up to
  # 100 um from their pins in the crowded band above the read edge, and the
  # crossing dout1 nets came to 86 fF at extraction. Each cell on a dout1
  # net is put over its pin, the gate's flop one row further out, and
  # alternate bits take alternate rows, so the legalizer moves them little.
  set edge_row [expr {[bank_row $bank] eq "south" ? $y0 : $y1 - $row_height}]
  set step [expr {[bank_row $bank] eq "south" ? $row_height : -$row_height}]
  foreach iterm [$macro getITerms] {
    if {![regexp {^dout1\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin_x [expr {([um [[$iterm getBBox] xMin]] + [um [[$iterm getBBox] xMax]]) / 2}]
    set row [expr {$edge_row + ($bit % 2) * $step}]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $macro || ![$load isInputSignal]} continue
      set chain [list $inst]
      if {![[$inst getMaster] isSequential]} {
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          foreach next [[$output getNet] getITerms] {
            if {[$next isInputSignal] && [[[$next getInst] getMaster] isSequential]} {
              lappend chain [$next getInst]
            }
          }
        }
      }
      set y $row
      foreach cell $chain {
        set width [um [[$cell getMaster] getWidth]]
        set x [expr {$site_width * round(($pin_x - $width / 2) / $site_width)}]
        set x [expr {min(max($x, $x0), $x1 - $width)}]
        $cell setLocation [dbu $x] [dbu $y]
        set y [expr {$y + 2 * $step}]
      }
    }
  }
  puts [format "bank %d read capture: %d cells in %.2f x %.2f um" $bank [llength $members] \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# ECO region
# The group B bank-select decode (the registers that RDN_ECO_REGISTERS
# matches, with the logic in front of them) is fenced in the bus channel
# between its two columns, in the south row at the band's edge. The fence is
# one box, because the legalizer failed on a fence of two. It is sized for a
# third of it to be filled now, because timing repair grows the decode and
# the legalizer needs room between the taps, and the floorplan check holds at
# least RDN_ECO_SPARE of it free after placement for the revision B change.
proc fanin_logic {inst depth} {
  set found {}
  if {$depth == 0} {
    return $found
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      set master [$source getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      lappend found $source {*}[fanin_logic $source [expr {$depth - 1}]]
    }
  }
  return $found
}

set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp $::env(RDN_ECO_REGISTERS) [$inst getName]]} {
    lappend registers $inst
  }
}
if {![llength $registers]} {
  error "no registers match RDN_ECO_REGISTERS ($::env(RDN_ECO_REGISTERS))"
}
set decode $registers
foreach inst $registers {
  lappend decode {*}[fanin_logic $inst 6]
}
set decode [lsort -unique $decode]
lassign [channel_span 2] west east
set west [expr {$west + $halo}]
set east [expr {$east - $halo}]
set area [expr {[cell_area $decode] / 0.35}]
set rows [expr {max(4, int(ceil($area / ($east - $west) / $row_height)))}]
set box [list $west [snap_up [expr {$south_top - $rows * $row_height}]] $east [snap_up $south_top]]
make_fence eco_decode $decode [list $box]
puts [format "ECO region: %d registers and %d cells of logic, %.0f um2, in %d rows of %.2f um" \
  [llength $registers] [expr {[llength $decode] - [llength $registers]}] [cell_area $decode] \
  $rows [expr {$east - $west}]]

# Spare cells of a level that names them, stitched with the rest
if {[info exists ::env(RDN_SPARE_TCL)] && $::env(RDN_SPARE_TCL) ne ""} {
  source $::env(RDN_SPARE_TCL)
}

# Scan chains, stitched once the fences hold their flops
source $::env(RDN_ROOT)/flow/stitch.tcl
