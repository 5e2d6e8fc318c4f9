# Revision B on revision A's spare cells: the logic edits of the metal-only
# ECO, ahead of routing the changed nets (eco/README, metal-only revision B)

source $::env(RDN_ROOT)/flow/settings.tcl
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
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set revb_db [odb::dbDatabase_create]
odb::read_db $revb_db $::env(RDN_ECO_NETLIST)
set revb [[$revb_db getChip] getBlock]
set out $::env(RDN_ECO_OUT)
file mkdir $out
set record [open $out/eco_record.txt w]
proc note {text} {
  puts $text
  puts $::record $text
}

source $::env(RDN_ROOT)/flow/eco_common.tcl
source $::env(RDN_ROOT)/flow/eco_logic.tcl
source $::env(RDN_ROOT)/flow/eco_wires.tcl

# Changed endpoints
set revision_a [endpoints $block]
set revision_b [endpoints $revb]
set changed {}
dict for {name endpoint} $revision_b {
  if {[dict exists $revision_a $name] && [endpoint_value $endpoint] != [endpoint_value [dict get $revision_a $name]]} {
    lappend changed $name
  }
}
set changed [lsort $changed]
note "changed endpoints: [llength $changed]"
foreach name $changed {
  note "  changed: $name"
}
if {![llength $changed]} {
  error "revision B changes no endpoint of revision A"
}

set known_functions {}
foreach net [$block getNets] {
  set key [function_key $net]
  if {$key ne ""} {
    dict lappend known_functions $key $net
  }
}

set region [$block findRegion eco_decode]
if {$region eq "NULL"} {
  error "the database has no ECO region eco_decode"
}
set region_box [lindex [$region getBoundaries] 0]
set region_x [expr {([$region_box xMin] + [$region_box xMax]) / 2}]
set region_y [expr {([$region_box yMin] + [$region_box yMax]) / 2}]
set region_boxes [list [list [$region_box xMin] [$region_box yMin] [$region_box xMax] [$region_box yMax]]]
set channel_areas [allowed_areas $block]
set eco_areas [concat $region_boxes $channel_areas]

# Patch
# The cones of the changed endpoints in revision B, down to the nets that
# revision A already carries, as in the cell-adding ECO. Each revision B net
# resolves to a revision A net or to a gate of the patch.
set patch_gates {}
proc patch_net {revb_net} {
  global resolved patch_gates
  if {[info exists resolved($revb_net)]} {
    return $resolved($revb_net)
  }
  set same [$::block findNet [$revb_net getName]]
  if {$same ne "NULL" && [net_value $same] == [net_value $revb_net]} {
    return [set resolved($revb_net) [list A [nearest_copy $same]]]
  }
  set driver [net_driver $revb_net]
  if {$driver eq ""} {
    error "net [$revb_net getName] of revision B has no driver"
  }
  if {[string match *dbBTerm $driver] || [is_source [$driver getInst]]} {
    return [set resolved($revb_net) [list A [nearest_copy [source_net $driver]]]]
  }
  set key [function_key $revb_net]
  if {$key ne "" && [dict exists $::known_functions $key]} {
    set nets [lsort -command compare_distance [dict get $::known_functions $key]]
    note "  reused: [[lindex $nets 0] getName] for [$revb_net getName]"
    return [set resolved($revb_net) [list A [nearest_copy [lindex $nets 0]]]]
  }
  set resolved($revb_net) [list B $revb_net]
  set inst [$driver getInst]
  lappend patch_gates $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      patch_net [$iterm getNet]
    }
  }
  return $resolved($revb_net)
}

set endpoint_sources {}
foreach name $changed {
  dict set endpoint_sources $name [patch_net [[dict get $revision_b $name] getNet]]
}
set patch_gates [lsort -unique $patch_gates]
note "patch: [llength $patch_gates] gates of revision B"

# Patch as a module, mapped onto the spare types by eco/spare_map.py
set inputs {}
set outputs {}
set wires {}
proc verilog_net {revb_net} {
  global verilog_names inputs wires
  if {![info exists verilog_names($revb_net)]} {
    lassign $::resolved($revb_net) kind
    if {$kind eq "A"} {
      set verilog_names($revb_net) patch_in_[llength $inputs]
      lappend inputs $revb_net
    } else {
      set verilog_names($revb_net) patch_wire_[llength $wires]
      lappend wires $revb_net
    }
  }
  return $verilog_names($revb_net)
}
foreach name $changed {
  set revb_net [[dict get $revision_b $name] getNet]
  if {[lindex [dict get $endpoint_sources $name] 0] eq "B" && $revb_net ni $outputs} {
    lappend outputs $revb_net
    set verilog_names($revb_net) patch_out_[expr {[llength $outputs] - 1}]
  }
}
set body {}
foreach inst $patch_gates {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    lappend pins ".[[$iterm getMTerm] getName]([verilog_net [$iterm getNet]])"
  }
  lappend body "  [[$inst getMaster] getName] g[llength $body] ([join $pins {, }]);"
}
set patch_file $out/patch.v
set stream [open $patch_file w]
set ports [concat [lmap net $inputs {set verilog_names($net)}] [lmap net $outputs {set verilog_names($net)}]]
puts $stream "module eco_patch ([join $ports {, }]);"
foreach net $inputs {
  puts $stream "  input $verilog_names($net);"
}
foreach net $outputs {
  puts $stream "  output $verilog_names($net);"
}
foreach net $wires {
  if {$net ni $outputs} {
    puts $stream "  wire $verilog_names($net);"
  }
}
puts $stream [join $body \n]
puts $stream "endmodule"
close $stream
if {[catch {exec python3 $::env(RDN_ROOT)/eco/spare_map.py --work $out/spare_map $patch_file eco_patch $out/patch_spare.v 2>@1} map_log]} {
  note $map_log
  error "the spare map of the patch failed"
}
note $map_log

# Mapped cells: type, name and pin connections
set text [read [set stream [open $out/patch_spare.v]]]
close $stream
set mapped {}
foreach {match cell name pins} [regexp -all -inline {(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\(([^;]*)\)\s*;} $text] {
  set connections {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^)]*?)\s*\)} $pins] {
    dict set connections $pin [string trim $net]
  }
  lappend mapped [list $cell $name $connections]
}
if {![llength $mapped] && [llength $outputs]} {
  error "no cells read from the spare map"
}

# Spares
# A spare is free while every input is on its group's tie and its output on
# its stub. Only spares in the ECO region and the macro channels are used.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ![string match spare_*_low [$net getName]]} {
      return 0
    }
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] != 1} {
      return 0
    }
  }
  return 1
}

proc take_spare {master x y} {
  global block eco_areas
  set best {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
    if {$inst in $::used_spares || ![inside_area [$inst getBBox] $eco_areas] || ![spare_free $inst]} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {![llength $best]} {
    error "no free spare $master in the ECO region or the macro channels"
  }
  lappend ::used_spares [lindex $best 1]
  return $best
}

# Contacts
# Every pin on a changed net keeps revision A's contact, found in the wiring
# of the net that it leaves or stays on, so li1 and mcon do not change.
set contact_via [$tech findVia L1M1_PR_MR]
proc pin_boxes {iterm} {
  set boxes {}
  foreach shape [$iterm getGeometries] {
    lassign $shape layer box
    if {[$layer getName] eq "li1"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc net_contacts {net} {
  set points {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_TECH_VIA && [[$decoder getTechVia] getName] eq "L1M1_PR_MR"} {
        lappend points [$decoder getPoint]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] && [$shape getTechVia] ne "NULL" && [[$shape getTechVia] getName] eq "L1M1_PR_MR"} {
        lassign [$shape getViaXY] x y
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

proc pin_key {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc find_contact {iterm net} {
  global contacts
  set key [pin_key $iterm]
  if {[info exists contacts($key)]} {
    return $contacts($key)
  }
  set boxes [pin_boxes $iterm]
  set points [net_contacts $net]
  set stub [$::block findNet [$net getName]_stub]
  if {$stub ne "NULL"} {
    lappend points {*}[net_contacts $stub]
  }
  foreach point $points {
    lassign $point x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        return [set contacts($key) $point]
      }
    }
  }
  error "no contact of [pin_key $iterm] on [$net getName]"
}

# Connection edits, each of a cell in the ECO region or the macro channels
set changed_nets {}
set edited_cells {}
proc detach {iterm} {
  set net [$iterm getNet]
  set inst [$iterm getInst]
  if {$net eq "NULL"} {
    error "[pin_key $iterm] has no net"
  }
  if {![[$inst getMaster] isBlock]} {
    find_contact $iterm $net
  }
  lappend ::changed_nets [$net getName]
  lappend ::edited_cells [$inst getName]
  set touch [$inst isDoNotTouch]
  set net_touch [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $inst setDoNotTouch $touch
  $net setDoNotTouch $net_touch
  return $net
}

proc attach {iterm net} {
  set inst [$iterm getInst]
  set touch [$inst isDoNotTouch]
  set net_touch [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch $touch
  $net setDoNotTouch $net_touch
  lappend ::changed_nets [$net getName]
  lappend ::edited_cells [$inst getName]
}

# A pin left without a net goes on a one-pin net and keeps its contact as
# the special wiring of a net of its own, as a spare output does in
# revision A. Its met1 is the piece of
# the old wire within 0.25 um of the contact along the segment that reached
# it, which stood there in revision A beside the same neighbours; without
# such a segment it is a pad of the layer's minimum area.
set pad_x 185
set pad_y 115
proc stub {iterm old} {
  global block contact_via pad_x pad_y
  set key [pin_key $iterm]
  lassign $::contacts($key) x y
  set box [list [expr {$x - $pad_x}] [expr {$y - $pad_y}] [expr {$x + $pad_x}] [expr {$y + $pad_y}]]
  if {[$old getWire] ne "NULL"} {
    foreach shape [wire_shapes [$old getWire]] {
      lassign $shape kind layer x0 y0 x1 y1
      if {$kind ne "rect" || $layer ne "met1" || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
      set box [list [expr {max($x0, $x - 250)}] [expr {max($y0, $y - 250)}] [expr {min($x1, $x + 250)}] [expr {min($y1, $y + 250)}]]
      break
    }
  }
  set net [odb::dbNet_create $block eco_stub_[string map {/ _ \\ {} [ _ ] _} $key]]
  attach $iterm $net
  set special [odb::dbNet_create $block [$net getName]_stub]
  $special setSpecial
  set wire [odb::dbSWire_create $special FIXED]
  odb::dbSBox_create $wire $contact_via $x $y NONE
  odb::dbSBox_create $wire [[[ord::get_db] getTech] findLayer met1] {*}$box COREWIRE
  lappend ::stub_nets [$net getName]
}
set stub_nets {}

# A used spare output leaves its one-pin net, and the special net of its
# stub goes too: the routed net puts the same contact back.
proc drop_stub {net} {
  set stub [$::block findNet [$net getName]_stub]
  if {$stub ne "NULL"} {
    odb::dbNet_destroy $stub
  }
  odb::dbNet_destroy $net
}

# Spares in place of the mapped cells
# Cells take the spare of their type nearest the region's centre, and each
# mapped net becomes a net of revision B.
set used_spares {}
set spare_of {}
set new_nets {}
proc mapped_net {name} {
  global new_nets inputs verilog_names
  if {[regexp {^patch_in_(\d+)$} $name -> index]} {
    return [lindex $::resolved([lindex $inputs $index]) 1]
  }
  if {![dict exists $new_nets $name]} {
    set net [odb::dbNet_create $::block eco_[string map {patch_ {}} $name]]
    dict set new_nets $name $net
  }
  return [dict get $new_nets $name]
}

foreach cell $mapped {
  lassign $cell master name connections
  lassign [take_spare $master $region_x $region_y] distance inst
  dict set spare_of $name $inst
  note [format "  spare: %s (%s) for %s, %.1f um from the region centre" [$inst getName] $master $name [expr {$distance / double($dbu)}]]
  dict for {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "no pin $pin on [$inst getName]"
    }
    set old [detach $iterm]
    if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 0} {
      drop_stub $old
    }
    attach $iterm [mapped_net $net_name]
  }
}

# Endpoints
# An endpoint's old net that keeps no other load hands its antenna diodes
# to the new net, as in the cell-adding ECO.
set old_nets {}
foreach name $changed {
  set endpoint [dict get $revision_a $name]
  lassign [dict get $endpoint_sources $name] kind source
  if {$kind eq "A"} {
    set net $source
  } else {
    set net [mapped_net $verilog_names($source)]
  }
  set old [detach $endpoint]
  lappend old_nets [$old getName]
  attach $endpoint $net
  if {[llength [$old getBTerms]]} continue
  set loads 0
  set diodes {}
  foreach iterm [$old getITerms] {
    if {[is_diode $iterm]} {
      lappend diodes $iterm
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads} continue
  foreach iterm $diodes {
    detach $iterm
    attach $iterm $net
  }
}

# Taps on revision A nets
# The tap rule of the cell-adding ECO with spares: a far driver's new loads
# go behind a buf_2 and a buf_16 at the point of the macro channels nearest
# the driver and a buf_8 in the region; a driver nearer the region than any
# channel gets a buf_8 in the region, and a near driver with several new
# loads a buf_4.
proc spare_buffer {master x y input} {
  lassign [take_spare sky130_fd_sc_hd__$master $x $y] distance inst
  set output [mapped_net tap_[llength $::used_spares]]
  set old [detach [$inst findITerm A]]
  attach [$inst findITerm A] $input
  drop_stub [detach [$inst findITerm X]]
  attach [$inst findITerm X] $output
  note [format "  tap buffer: %s, %.1f um from its point" [$inst getName] [expr {$distance / double($::dbu)}]]
  return [list $output $distance]
}

set tap_margin [expr {20 * $dbu}]
set region_margin [expr {5 * $dbu}]
set spare_cells [dict values $spare_of]
set taps 0
set tap_distances {}
foreach net_name [lsort -unique $changed_nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [string match spare_*_low $net_name] || [string match eco_* $net_name]} continue
  set new_loads {}
  set driver_xy {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      set driver_xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {[$iterm getInst] in $spare_cells} {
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
  if {$near || $region_distance <= $channel_distance} {
    lassign [spare_buffer [expr {$near ? "buf_4" : "buf_8"}] $near_x $near_y $net] load_net
  } else {
    lassign [spare_buffer buf_2 $tap_x $tap_y $net] long_net distance
    lappend tap_distances [expr {$distance / double($dbu)}]
    lassign [spare_buffer buf_16 $tap_x $tap_y $long_net] long_net distance
    lappend tap_distances [expr {$distance / double($dbu)}]
    lassign [spare_buffer buf_8 $region_x $region_y $long_net] load_net
    # The long wire reaches the receiving buffer's gate on met3 and met4,
    # which broke the antenna rule on trial 50g's routed database, so a
    # spare diode beside that buffer joins it.
    set receiver [[lindex [lmap iterm [$long_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
    set box [$receiver getBBox]
    lassign [take_spare sky130_fd_sc_hd__diode_2 [$box xMin] [$box yMin]] distance diode
    detach [$diode findITerm DIODE]
    attach [$diode findITerm DIODE] $long_net
    note [format "  tap diode: %s, %.1f um from %s" [$diode getName] [expr {$distance / double($dbu)}] [$receiver getName]]
  }
  foreach iterm $new_loads {
    detach $iterm
    attach $iterm $load_net
  }
  incr taps
}
note "tap points: $taps, spare distances from the tap point [lmap d $tap_distances {format %.1f $d}] um"

# Drive
# Every spare gate has drive 2, and on trial 50g's routed database a
# nor2_2 and an a21oi_2 that each drove four spares across the region and
# the channel gave 0.67 and 0.71 ns of slew at ss, and a nor2_2 with two
# loads 0.52 ns. A mapped net with two loads or more that spans over 30 um
# is driven by a spare buf_4 beside its gate instead.
set buffered 0
dict for {name net} $new_nets {
  set driver ""
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 2 || [string match *buf* [[[$driver getInst] getMaster] getName]]} continue
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span < 30 * $dbu} continue
  set box [[$driver getInst] getBBox]
  lassign [take_spare sky130_fd_sc_hd__buf_4 [$box xMin] [$box yMin]] distance buffer
  set output [mapped_net drive_[incr buffered]]
  drop_stub [detach [$buffer findITerm X]]
  attach [$buffer findITerm X] $output
  foreach iterm $loads {
    detach $iterm
    attach $iterm $output
  }
  detach [$buffer findITerm A]
  attach [$buffer findITerm A] $net
  note [format "  drive buffer: %s on %s, %d loads over %.1f um, %.1f um from the gate" [$buffer getName] \
    [$net getName] [llength $loads] [expr {$span / double($dbu)}] [expr {$distance / double($dbu)}]]
}
note "drive buffers: $buffered"

# Old logic
# A crossbar gate that nothing reads any more is left in place, with its
# inputs on the nearest spare tie and its outputs on stubs. Cells outside
# the crossbar stay as they are, because only the crossbar may change.
proc nearest_tie {inst} {
  set box [$inst getBBox]
  set best {}
  foreach tie [$::block getInsts] {
    if {![string match spare_*_tie [$tie getName]] || ![inside_area [$tie getBBox] $::eco_areas]} continue
    set tie_box [$tie getBBox]
    set distance [expr {abs([$tie_box xMin] - [$box xMin]) + abs([$tie_box yMin] - [$box yMin])}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance [[$tie findITerm LO] getNet]]
    }
  }
  return [lindex $best 1]
}

set disconnected {}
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
  if {$loads} continue
  set driver [net_driver $net]
  if {$driver eq "" || [string match *dbBTerm $driver]} continue
  set inst [$driver getInst]
  if {[is_source $inst] || ![string match u_linebuf/u_xbar/* [$inst getName]] || $inst in $used_spares} continue
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set busy 1
    }
  }
  if {$busy} continue
  set tie [nearest_tie $inst]
  foreach iterm [concat [$net getITerms]] {
    if {[is_diode $iterm]} {
      detach $iterm
      attach $iterm $tie
    }
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set old [detach $iterm]
    if {[$iterm isOutputSignal]} {
      stub $iterm $old
    } else {
      attach $iterm $tie
      lappend pending [$old getName]
    }
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
  lappend disconnected [$inst getName]
}
note "gates disconnected: [llength $disconnected]"
foreach name $disconnected {
  note "  disconnected: $name"
}

# Nets to route
# Every changed net loses its wire. Each pin on it must have a contact in
# revision A, which the routing session keeps (M1 of the design review).
set route_nets {}
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || $name in $stub_nets} continue
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    find_contact $iterm $net
  }
  lappend route_nets $net
}
foreach net $route_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Channel rule
set outside {}
foreach name [lsort -unique $edited_cells] {
  if {![inside_area [[$block findInst $name] getBBox] $eco_areas]} {
    lappend outside $name
  }
}
if {[llength $outside]} {
  error "connections changed outside the ECO region and the macro channels: $outside"
}

set stream [open $out/changed_endpoints.txt w]
puts $stream [join $changed \n]
close $stream
set stream [open $out/route_nets.txt w]
foreach net $route_nets {
  puts $stream [$net getName]
}
close $stream
note "nets to route: [llength $route_nets], stubs: [llength $stub_nets]"
note "spares used: [llength $used_spares]"
foreach master [lsort -unique [lmap inst $used_spares {[$inst getMaster] getName}]] {
  note "  [string map {sky130_fd_sc_hd__ {}} $master]: [llength [lsearch -all [lmap inst $used_spares {[$inst getMaster] getName}] $master]]"
}
write_db $out/edited.odb
close $record
