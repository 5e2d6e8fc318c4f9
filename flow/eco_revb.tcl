# Revision B: functional ECO on the routed revision A database

source $::env(RDN_ROOT)/flow/settings.tcl

# The cone evaluation below recurses once per logic level, and the detail
# path is deeper than Tcl's default limit of 1000 calls.
interp recursionlimit {} 20000

# Timing views
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macro_lib $::env(RDN_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
define_corners slow fast
read_liberty -corner slow $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $macro_lib
read_liberty -corner fast $kit_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $macro_lib

# Databases
read_db $::env(RDN_ECO_START)
set block [ord::get_db_block]
set revb_db [odb::dbDatabase_create]
odb::read_db $revb_db $::env(RDN_ECO_NETLIST)
set revb [[$revb_db getChip] getBlock]
set out $::env(RDN_ECO_OUT)
file mkdir $out

source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source $::env(RDN_ROOT)/flow/route.tcl
source $::env(RDN_ROOT)/flow/eco_common.tcl

# Logic model
# Both netlists are simulated on the same random patterns, with every
# register output, macro output and input port as a source. Sources of the
# same name get the same pattern, so an endpoint (a register or macro input,
# or an output port) whose value differs has a changed next-state function.
# A change that no pattern reaches is missed here, and sign-off's
# equivalence check of the final netlist then fails.
set patterns 4096
set pattern_mask [expr {(1 << $patterns) - 1}]
expr {srand(1)}

# Functional mode: the scan enable and test mode are held low.
set held_ports {scan_en test_mode}

# The stitched scan chains drive these in revision A only.
set ignored_ports {scan_out*}

proc source_pattern {key} {
  global source_patterns patterns
  if {![info exists source_patterns($key)]} {
    set value 0
    for {set bits 0} {$bits < $patterns} {incr bits 30} {
      set value [expr {($value << 30) | int(rand() * 1073741824)}]
    }
    set source_patterns($key) [expr {$value & $::pattern_mask}]
  }
  return $source_patterns($key)
}

# Liberty function of an output pin as a Tcl expression over the array v
proc cell_function {master pin} {
  global cell_functions
  set key [$master getName]/$pin
  if {![info exists cell_functions($key)]} {
    set port [lindex [get_lib_pins */$key] 0]
    if {$port eq ""} {
      error "no Liberty pin $key"
    }
    set text [$port function]
    if {$text eq ""} {
      error "no function for $key"
    } elseif {$text eq "1"} {
      set text -1
    } elseif {$text ne "0"} {
      regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$v(&)} text
      set text [string map {! ~ * & + |} $text]
    }
    set cell_functions($key) $text
  }
  return $cell_functions($key)
}

proc is_source {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc net_value {net} {
  global net_values
  if {[info exists net_values($net)]} {
    return $net_values($net)
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    set value 0
  } elseif {[string match *dbBTerm $driver]} {
    set name [$driver getName]
    set value [expr {$name in $::held_ports ? 0 : [source_pattern $name]}]
  } else {
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    if {[is_source $inst]} {
      set value [source_pattern [$inst getName]/$pin]
    } else {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set input [$iterm getNet]
        set v([[$iterm getMTerm] getName]) [expr {$input eq "NULL" ? 0 : [net_value $input]}]
      }
      set value [expr [cell_function [$inst getMaster] $pin]]
      set value [expr {$value & $::pattern_mask}]
    }
  }
  set net_values($net) $value
  return $value
}

# Endpoints by name: data inputs of registers, clock gates and macros, and
# output ports
proc endpoints {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {![is_source $inst]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      dict set found [$inst getName]/[[$iterm getMTerm] getName] $iterm
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set name [$bterm getName]
    if {![ignored_port $name]} {
      dict set found $name $bterm
    }
  }
  return $found
}

proc ignored_port {name} {
  foreach pattern $::ignored_ports {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc endpoint_value {endpoint} {
  set net [$endpoint getNet]
  return [expr {$net eq "NULL" ? 0 : [net_value $net]}]
}

# Sources of a net, up to a few. A net of few sources is a known function
# of them, because the random patterns cover every combination of six bits
# many times over.
set support_limit 6

proc net_support {net} {
  global net_supports
  if {[info exists net_supports($net)]} {
    return $net_supports($net)
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    set support {}
  } elseif {[string match *dbBTerm $driver]} {
    set support [list [$driver getName]]
  } elseif {[is_source [$driver getInst]]} {
    set support [list [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  } else {
    set support {}
    foreach iterm [[$driver getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set input [net_support [$iterm getNet]]
      if {$input eq "many"} {
        set support many
        break
      }
      set support [lsort -unique [concat $support $input]]
      if {[llength $support] > $::support_limit} {
        set support many
        break
      }
    }
  }
  set net_supports($net) $support
  return $support
}

proc function_key {net} {
  set support [net_support $net]
  if {$support eq "many" || ![llength $support]} {
    return ""
  }
  return "[join $support ,] [net_value $net]"
}

# Changed endpoints
# The layout flow of revision A removed registers that drive nothing, so
# endpoints that revision A lacks are skipped here. A changed cone that
# needs such a register stops the copy below.
set revision_a [endpoints $block]
set revision_b [endpoints $revb]
set changed {}
set skipped 0
dict for {name endpoint} $revision_b {
  if {![dict exists $revision_a $name]} {
    incr skipped
    continue
  }
  if {[endpoint_value $endpoint] != [endpoint_value [dict get $revision_a $name]]} {
    lappend changed $name
  }
}
set changed [lsort $changed]
puts "endpoints compared: [expr {[dict size $revision_b] - $skipped}], absent from revision A: $skipped, changed: [llength $changed]"
foreach name $changed {
  puts "  changed: $name"
}
if {![llength $changed]} {
  error "revision B changes no endpoint of revision A"
}

# Fill and routing changes
# Fill comes out for the edits and goes back after routing. Global routing
# listens from here on, so that it sees every net whose pins change.
set fill_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill_masters [[$inst getMaster] getName]
  }
}
set fill_masters [lsort -unique $fill_masters]
remove_fillers
global_route -start_incremental

# Revision A nets by function, for those of few sources
set known_functions {}
foreach net [$block getNets] {
  set key [function_key $net]
  if {$key ne ""} {
    dict lappend known_functions $key $net
  }
}

# Cone copy
# Each changed endpoint is cut from its old logic and driven by a copy of
# its cone in revision B, down to registers, macros and ports. A net of the
# cone that revision A has under the same name, with the same value on
# every pattern, is taken as it is. So is a revision A net with the same few
# sources and the same value, and of several such nets the one whose driver
# is nearest the region. Copies take the revision B name with an eco prefix
# on the last part.
set region [$block findRegion eco_decode]
set group [$block findGroup eco_decode]
if {$region eq "NULL" || $group eq "NULL"} {
  error "the database has no ECO region eco_decode"
}
set region_box [lindex [$region getBoundaries] 0]
set region_x [expr {([$region_box xMin] + [$region_box xMax]) / 2}]
set dbu_micron [$block getDbUnitsPerMicron]
set region_y [expr {([$region_box yMin] + [$region_box yMax]) / 2}]

proc eco_name {name} {
  set leaf [lindex [split $name /] end]
  set path [string range $name 0 end-[string length $leaf]]
  return ${path}eco_[string trim $leaf _]
}

# The net of revision A that carries a source of revision B. An input port
# behind a single buffer is taken at the buffer's output.
proc source_net {driver} {
  global block
  if {[string match *dbBTerm $driver]} {
    set bterm [$block findBTerm [$driver getName]]
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1} {
      set input [lindex $loads 0]
      set inst [$input getInst]
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set function [cell_function [$inst getMaster] [[$iterm getMTerm] getName]]
        if {![is_source $inst] && $function eq "\$v([[$input getMTerm] getName])"} {
          return [$iterm getNet]
        }
      }
    }
    return $net
  }
  set name [[$driver getInst] getName]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the changed logic reads $name, which revision A lacks"
  }
  set iterm [$inst findITerm [[$driver getMTerm] getName]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [eco_name $name/[[$driver getMTerm] getName]]]
    $iterm connect $net
  }
  return $net
}

# A source that revision A already carries toward the region through a
# chain of buffers is read at the point of that chain nearest the region, so
# the copied gates hang no long branch on the register. Hold delay cells are
# passed over, because they drive less than the register itself.
proc driver_distance {net} {
  global region_x region_y
  set driver [net_driver $net]
  if {$driver eq "" || [string match *dbBTerm $driver]} {
    return -1
  }
  set box [[$driver getInst] getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $region_x) + abs(([$box yMin] + [$box yMax]) / 2 - $region_y)}]
}

proc nearest_copy {net} {
  set best $net
  set best_distance [driver_distance $net]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || [is_diode $iterm]} continue
      set inst [$iterm getInst]
      if {[is_source $inst]} continue
      set outputs {}
      set inputs 0
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          lappend outputs $pin
        } elseif {[$pin isInputSignal]} {
          incr inputs
        }
      }
      if {$inputs != 1 || [llength $outputs] != 1 || [string match *dly* [[$inst getMaster] getName]]} continue
      set output [lindex $outputs 0]
      set function [cell_function [$inst getMaster] [[$output getMTerm] getName]]
      if {$function ne "\$v([[$iterm getMTerm] getName])" || [$output getNet] eq "NULL"} continue
      set copy [$output getNet]
      lappend pending $copy
      set distance [driver_distance $copy]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
  }
  return $best
}

proc compare_distance {first second} {
  set first_distance [driver_distance $first]
  set second_distance [driver_distance $second]
  if {$first_distance < 0} {
    set first_distance Inf
  }
  if {$second_distance < 0} {
    set second_distance Inf
  }
  return [expr {$first_distance < $second_distance ? -1 : $first_distance > $second_distance}]
}

# A revision A net whose driver is a gate of drive 1 more than 100 um from
# the region is not reused: the copied gate is taken instead. The tap rule
# below hangs a branch to the nearest channel point on such a driver, and on
# run r52's database the nand2_1 of _033_, 225 um from the channel at the
# north foot of the bus channel, gave 0.715 ns of slew at ss at the tap and
# at its own loads (limit 0.5). Registers, ports and buffers of drive 2 or
# more are reused as before.
proc weak_far_driver {net} {
  global dbu_micron
  set driver [net_driver $net]
  if {$driver eq "" || [string match *dbBTerm $driver]} {
    return 0
  }
  set inst [$driver getInst]
  if {[is_source $inst] || [driver_distance $net] < 100 * $dbu_micron} {
    return 0
  }
  if {![regexp {_(\d+)$} [[$inst getMaster] getName] -> drive]} {
    return 0
  }
  return [expr {$drive <= 1}]
}

proc copy_net {revb_net} {
  global copied_nets touched_nets
  if {[info exists copied_nets($revb_net)]} {
    return $copied_nets($revb_net)
  }
  set same [$::block findNet [$revb_net getName]]
  if {$same ne "NULL" && [net_value $same] == [net_value $revb_net]} {
    set net [nearest_copy $same]
    if {![weak_far_driver $net]} {
      set copied_nets($revb_net) $net
      lappend touched_nets [$net getName]
      return $net
    }
    puts "  not reused: [$net getName] for [$revb_net getName] (weak far driver)"
  }
  set driver [net_driver $revb_net]
  if {$driver eq ""} {
    error "net [$revb_net getName] of revision B has no driver"
  }
  if {[string match *dbBTerm $driver] || [is_source [$driver getInst]]} {
    set net [nearest_copy [source_net $driver]]
    set copied_nets($revb_net) $net
    lappend touched_nets [$net getName]
    return $net
  }
  set key [function_key $revb_net]
  if {$key ne "" && [dict exists $::known_functions $key]} {
    foreach candidate [lsort -command compare_distance [dict get $::known_functions $key]] {
      set net [nearest_copy $candidate]
      if {[weak_far_driver $net]} {
        puts "  not reused: [$net getName] for [$revb_net getName] (weak far driver)"
        continue
      }
      puts "  reused: [$net getName] for [$revb_net getName]"
      set copied_nets($revb_net) $net
      lappend touched_nets [$net getName]
      return $net
    }
  }
  copy_inst [$driver getInst]
  return $copied_nets($revb_net)
}

proc copy_inst {revb_inst} {
  global block copied_nets added group region_x region_y
  set name [eco_name [$revb_inst getName]]
  if {[$block findInst $name] ne "NULL"} {
    error "instance $name exists already"
  }
  set master [[ord::get_db] findMaster [[$revb_inst getMaster] getName]]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $region_x $region_y
  $inst setPlacementStatus PLACED
  $group addInst $inst
  lappend added $name
  foreach iterm [$revb_inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [odb::dbNet_create $block [eco_name [[$iterm getNet] getName]]]
    [$inst findITerm [[$iterm getMTerm] getName]] connect $net
    set copied_nets([$iterm getNet]) $net
  }
  foreach iterm [$revb_inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    [$inst findITerm [[$iterm getMTerm] getName]] connect [copy_net [$iterm getNet]]
  }
}

proc is_diode {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# An endpoint's old net that keeps no other load hands its antenna diodes
# to the new net, so that the flow's diodes beside the endpoint stay where
# they are and keep protecting it.
set added {}
set touched_nets {}
set old_nets {}
set moved_diodes 0
foreach name $changed {
  set endpoint [dict get $revision_a $name]
  set old [$endpoint getNet]
  if {$old ne "NULL"} {
    lappend old_nets [$old getName]
    $endpoint disconnect
  }
  set net [copy_net [[dict get $revision_b $name] getNet]]
  $endpoint connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]]} continue
  set diodes {}
  set loads 0
  foreach iterm [$old getITerms] {
    if {[is_diode $iterm]} {
      lappend diodes $iterm
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads} continue
  foreach iterm $diodes {
    $iterm disconnect
    $iterm connect $net
    incr moved_diodes
  }
}
puts "flow diodes moved to the new endpoint nets: $moved_diodes"

# Dead logic
# A gate of the old cones goes once nothing reads it, with any antenna
# diode left on its output. Registers and macros stay.

set removed {}
set pending $old_nets
while {[llength $pending]} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode $iterm]} {
      incr loads
    }
  }
  if {$loads} {
    lappend touched_nets $name
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "" && ![string match *dbBTerm $driver]} {
    set inst [$driver getInst]
    # Dead cells outside the crossbar stay, because the frozen layout may change only u_linebuf/u_xbar.
    if {[is_source $inst] || ![string match u_linebuf/u_xbar/* [$inst getName]]} {
      lappend touched_nets $name
      continue
    }
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set busy 1
      }
    }
    if {$busy} {
      lappend touched_nets $name
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [[$iterm getNet] getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  foreach iterm [$net getITerms] {
    lappend removed [[$iterm getInst] getName]
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}
global_connect
puts "cells added: [llength $added], removed: [llength $removed]"
foreach name $added {
  puts "  added: $name"
}
foreach name $removed {
  puts "  removed: $name"
}

# Taps on revision A nets
# A copied gate that reads a revision A net straight from a far driver adds
# a long branch to that driver. On run r07's database the branch to
# u_unpack/line_row[9] loaded its flop (sdfxtp_1) with 168 fF, and a buffer
# in the ECO region left that branch where it was. The new loads of such a
# net therefore go behind a small buffer at the point of the macro channels
# nearest to the driver, which a buf_16 beside it repeats down the band to a
# third buffer in the ECO region. The receiving buf_8 has the larger gate
# that keeps the long wire within the antenna rule, which the copied gates
# alone broke on met4 by up to 1.8 times. A driver nearer to the region than
# to a channel gets one buffer in the region, and so does a near driver with
# several new loads. On run r10's database five copied loads on the nor4_4
# of u_linebuf/u_pack_b/_1730_ raised its slew at ss to 1.02 ns.
proc eco_buffer {name master x y in_region input} {
  global block group added
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$in_region} {
    $group addInst $buffer
  }
  lappend added $name
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  return $output
}

set dbu [$block getDbUnitsPerMicron]
set region_boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
set channel_areas [allowed_areas $block]
set tap_margin [expr {20 * $dbu}]
set region_margin [expr {5 * $dbu}]
set taps 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set new_loads {}
  set driver_xy {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      set driver_xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {[[$iterm getInst] getName] in $added} {
      lappend new_loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set driver_xy [list [$box xMin] [$box yMin]]
  }
  if {![llength $new_loads] || ![llength $driver_xy]} continue
  lassign $driver_xy x y
  set near [expr {abs($x - $region_x) + abs($y - $region_y) < 100 * $dbu}]
  if {$near && [llength $new_loads] < 2} continue
  lassign [nearest_point $x $y $region_boxes $region_margin] region_distance near_x near_y
  lassign [nearest_point $x $y $channel_areas $tap_margin] channel_distance tap_x tap_y
  # The branch leaves the net where the net comes nearest to a channel, at
  # the driver or at one of its revision A loads.
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] in $added || [is_diode $iterm]} continue
    set box [[$iterm getInst] getBBox]
    lassign [nearest_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      $channel_areas $tap_margin] load_distance load_x load_y
    if {$load_distance < $channel_distance} {
      lassign [list $load_distance $load_x $load_y] channel_distance tap_x tap_y
    }
  }
  set tap_name [eco_name $name]_tap
  if {$near || $region_distance <= $channel_distance} {
    set load_net [eco_buffer $tap_name [expr {$near ? "buf_4" : "buf_8"}] $near_x $near_y 1 $net]
    set tap_xy [list $near_x $near_y]
  } else {
    set long_net [eco_buffer $tap_name buf_2 $tap_x $tap_y 0 $net]
    set long_net [eco_buffer [eco_name $name]_drive buf_16 $tap_x $tap_y 0 $long_net]
    set load_net [eco_buffer [eco_name $name]_receive buf_8 $region_x $region_y 1 $long_net]
    set tap_xy [list $tap_x $tap_y]
  }
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $load_net
  }
  puts [format "  tap: %s at (%.1f, %.1f) um, %d new loads" $tap_name \
    [expr {[lindex $tap_xy 0] / double($dbu)}] [expr {[lindex $tap_xy 1] / double($dbu)}] [llength $new_loads]]
  incr taps
}
puts "tap buffers: $taps"

# Placement
# Only the new cells move. Every other placed cell is locked for the
# legalizer and released afterwards. The region's fence keeps the copied
# cones in the ECO region, and every new cell must end inside the region or
# a macro channel. On run r54's derivative ten taps met at one channel
# mouth and the legalizer spread four of their buffers into the logic band,
# so a cell that lands outside is put back deeper into the nearest area and
# legalized again.
if {[llength $added] > 150} {
  error "the ECO adds [llength $added] cells, more than the specification's 150"
}
set new_cell_areas [concat $region_boxes $channel_areas]
place_new_cells $added $new_cell_areas

# Drive strength
# The copied gates keep the sizes that synthesis chose for revision B alone,
# and the taps were sized for estimates. Each new cell whose output slew at
# ss exceeds 0.3 ns on the placed estimate is given the next drive of its
# kind, and the pass repeats until none is left. The margin under the 0.5 ns
# limit covers the detours of the routed wires.

# STA names carry no escapes, so a pin is found by an exact expression.
proc sta_pin {name} {
  regsub -all {[^A-Za-z0-9_/]} [string map {\\ {}} $name] {\\&} pattern
  return [get_pins -regexp ^$pattern\$]
}

proc stronger_master {master} {
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> kind drive]} {
    return ""
  }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp {^(.*)_([0-9]+)$} [$candidate getName] -> other size]} continue
      if {$other ne $kind || $size <= $drive} continue
      if {$best eq "" || $size < [lindex $best 0]} {
        set best [list $size $candidate]
      }
    }
  }
  return [lindex $best 1]
}

set slew_target 0.3
for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -placement
  set resized {}
  foreach name $added {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set slew [get_property [sta_pin $name/[[$iterm getMTerm] getName]] slew_max]
      if {$slew <= $slew_target} continue
      set stronger [stronger_master [$inst getMaster]]
      if {$stronger eq ""} {
        puts [format "  no stronger cell for %s (%s), slew %.3f ns" $name [[$inst getMaster] getName] $slew]
        continue
      }
      puts [format "  resized: %s %s -> %s, slew %.3f ns" $name [[$inst getMaster] getName] [$stronger getName] $slew]
      $inst swapMaster $stronger
      lappend resized $name
      break
    }
  }
  if {![llength $resized]} break
  place_new_cells $added $new_cell_areas
}

check_placement -verbose
set outside {}
foreach name $added {
  if {![inside_area [[$block findInst $name] getBBox] [concat $region_boxes $channel_areas]]} {
    lappend outside $name
  }
}
if {[llength $outside]} {
  error "the legalizer put [llength $outside] new cells outside the macro channels: $outside"
}

# Routing of the changed nets
# Global routing of the nets that gained or lost pins comes first. Their
# old wires are taken off only then, because the incremental global router
# fails on a net whose wire went while it listened, and the detailed router
# then routes each of them whole.
global_route -end_incremental
set new_nets {}
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend new_nets [[$iterm getNet] getName]
    }
  }
}
set rerouted {}
foreach name [lsort -unique [concat $touched_nets $new_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
puts "nets rerouted: [llength $rerouted]"

set route_arguments [list -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -output_drc $out/route_drc.rpt -verbose 1]
eco_detailed_route $block $route_arguments

# Antennas are repaired after this session, in flow/eco_antenna.tcl.

# Fill and supplies
filler_placement $fill_masters
global_connect
check_placement -verbose

# Results
write_db $out/final.odb
write_def $out/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/final.v

# Timing
# Extracted with the platform's rules. The changed endpoints must meet
# setup and hold at both corners, or the stage fails.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
set ::clock_tree_built 1
source $::env(RDN_ROOT)/flow/constraints/rdn_flow.sdc
# Whole-design figures, to set beside the same session on revision A. The
# sign-off slack check is the measure of the layout.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -violators

set endpoint_pins [lmap name $changed {sta_pin $name}]
set missed 0
foreach corner {slow fast} {
  foreach delay {max min} {
    report_checks -to $endpoint_pins -corner $corner -path_delay $delay -format end -endpoint_path_count 1 \
      -group_path_count [llength $changed]
    foreach path [find_timing_paths -to $endpoint_pins -corner $corner -path_delay $delay \
        -group_path_count [llength $changed]] {
      if {[get_property $path slack] < 0} {
        incr missed
      }
    }
  }
}
if {$missed} {
  error "$missed changed endpoints miss setup or hold"
}
puts "ECO: [llength $changed] endpoints changed, [llength $added] cells added,\
  [llength $removed] cells removed, [llength $rerouted] nets rerouted"
