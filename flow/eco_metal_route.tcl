# Metal-only routing of an ECO's changed nets, every other wire held

source $::env(RDN_ROOT)/flow/settings.tcl
source $::env(RDN_ROOT)/flow/eco_wires.tcl

set out $::env(RDN_METAL_OUT)
set scratch $out/scratch
file delete -force $scratch $out/final.odb $out/final.def $out/checked.odb
file mkdir $scratch

set changed {}
set file [open $::env(RDN_METAL_NETS)]
foreach name [split [read $file] "\n"] {
  set name [string trim $name]
  if {$name eq ""} continue
  if {$name in $changed} {
    error "net $name is listed twice in $::env(RDN_METAL_NETS)"
  }
  lappend changed $name
}
close $file
if {![llength $changed]} {
  error "no changed net in $::env(RDN_METAL_NETS)"
}

read_db $::env(RDN_METAL_IN)
set block [ord::get_db_block]
set tech [$block getTech]
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in $::env(RDN_METAL_IN)"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "changed net $name is a supply or special net"
  }
  if {[$net getWire] ne "NULL"} {
    error "changed net $name still has a wire, which the ECO must destroy first"
  }
}
puts "changed nets: [llength $changed]"

# Pin vias
# Against a base database, such as revision A's, every via of a held layer
# that stands on a changed net's pin there is listed, and the scratch session
# routes through it again. Revision B holds li1, mcon, via4 and met5.
if {![info exists ::env(RDN_METAL_HELD_LAYERS)]} {
  set ::env(RDN_METAL_HELD_LAYERS) "li1 mcon via4 met5"
}
set pin_vias {}
if {[info exists ::env(RDN_METAL_BASE)] && $::env(RDN_METAL_BASE) ne ""} {
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $::env(RDN_METAL_BASE)
  set base_block [[$base_db getChip] getBlock]
  foreach name $changed {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst_name [[$iterm getInst] getName]
      set pin_name [[$iterm getMTerm] getName]
      set base_inst [$base_block findInst $inst_name]
      if {$base_inst eq "NULL"} continue
      set base_iterm [$base_inst findITerm $pin_name]
      set base_net [$base_iterm getNet]
      if {$base_net eq "NULL"} continue
      set pin [pin_boxes $base_iterm]
      # A spare's output contact is special wiring of a net of its own,
      # named after the output's one-pin net with _stub.
      set shapes {}
      foreach special [list $base_net [$base_block findNet [$base_net getName]_stub]] {
        if {$special eq "NULL"} continue
        lappend shapes {*}[lmap box [special_boxes $special] {
          if {[lindex $box 1] eq "rect"} continue
          lrange $box 1 4
        }]
      }
      if {[$base_net getWire] ne "NULL"} {
        lappend shapes {*}[wire_shapes [$base_net getWire]]
      }
      foreach shape $shapes {
        if {[lindex $shape 0] eq "rect"} continue
        set held {}
        foreach box [via_boxes $base_block {*}$shape] {
          if {[lindex $box 0] in $::env(RDN_METAL_HELD_LAYERS)} {
            lappend held $box
          }
        }
        if {[boxes_touch $held $pin]} {
          lappend pin_vias [concat [list $inst_name $pin_name] $shape]
        }
      }
    }
  }
  odb::dbDatabase_destroy $base_db
}
set file [open $scratch/pin_vias.txt w]
foreach entry $pin_vias {
  puts $file $entry
}
close $file
puts "pin vias to keep: [llength $pin_vias]"

# Scratch session
# It runs on the same thread count as this one.
set started [clock seconds]
write_def $scratch/in.def
set ::env(RDN_METAL_SCRATCH) $scratch
set command [list openroad -exit -no_init -threads [thread_count] $::env(RDN_ROOT)/flow/eco_metal_scratch.tcl]
if {[catch {exec {*}$command |& tee $scratch/scratch.log >@ stdout} message]} {
  error "the scratch session failed ($message), see $scratch/scratch.log"
}
set scratch_seconds [expr {[clock seconds] - $started}]

# Router markers
# The router writes its report even when it finds nothing, so a missing
# report is a failure.
if {![file exists $scratch/route_drc.rpt]} {
  error "the scratch session wrote no $scratch/route_drc.rpt"
}
set file [open $scratch/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
file copy -force $scratch/route_drc.rpt $out/route_drc.rpt
if {$markers} {
  error "the router left $markers DRC markers, see $out/route_drc.rpt"
}

# Splice
# Each changed net's wire is copied step by step. A via must be the same,
# by name and boxes, in both databases.
set started [clock seconds]
set scratch_db [odb::dbDatabase_create]
odb::read_db $scratch_db $scratch/routed.odb
set scratch_block [[$scratch_db getChip] getBlock]

proc via_shape {via} {
  return [lsort [lmap box [$via getBoxes] {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
}

# Each block pin of the scratch session stands for a cell pin and its old
# contact. The router ends its wires anywhere on the block pin's box, which
# is the contact's own met1 enclosure, and marks no pin in the wire, so the
# splice adds the contact (L1M1_PR_MR) and the cell pin as a path of their
# own at the contact's centre.
set net_contacts [dict create]
set file [open $scratch/contacts.txt]
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} continue
  lassign $line bterm_name inst_name pin_name x y
  set bterm [$scratch_block findBTerm $bterm_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "block pin $bterm_name of the scratch session is missing"
  }
  dict lappend net_contacts [[$bterm getNet] getName] [list $inst_name $pin_name $x $y]
}
close $file

proc contact_steps {name steps} {
  if {![dict exists $::net_contacts $name]} {
    return $steps
  }
  foreach contact [dict get $::net_contacts $name] {
    lassign $contact inst_name pin_name x y
    lappend steps [list path met1 ROUTED] [list point $x $y] [list techvia L1M1_PR_MR] [list iterm $inst_name $pin_name]
  }
  return $steps
}

foreach name $changed {
  set routed [$scratch_block findNet $name]
  if {$routed eq "NULL" || [$routed getWire] eq "NULL"} {
    error "the router left changed net $name without a wire"
  }
  set steps [wire_steps [$routed getWire]]
  foreach step $steps {
    lassign $step kind via_name
    if {$kind eq "techvia"} {
      set ours [$tech findVia $via_name]
      set theirs [[$scratch_block getTech] findVia $via_name]
    } elseif {$kind eq "via"} {
      set ours [$block findVia $via_name]
      set theirs [$scratch_block findVia $via_name]
    } else {
      continue
    }
    if {$ours eq "NULL" || [via_shape $ours] ne [via_shape $theirs]} {
      error "net $name uses via $via_name of the scratch session, which the database lacks or defines otherwise"
    }
  }
  set wire [encode_wire [$block findNet $name] [contact_steps $name $steps]]
  set copied [wire_shapes $wire]
  foreach shape [wire_shapes [$routed getWire]] {
    if {$shape ni $copied} {
      error "the copied wire of $name lacks the routed shape $shape"
    }
  }
}
puts "wires copied: [llength $changed]"

# Antennas
# Reported only. Repair is a later step of the ECO.
set antenna_nets 0
foreach name $changed {
  if {[check_antennas -net $name]} {
    incr antenna_nets
  }
}
puts "changed nets with antenna violations: $antenna_nets"

# Checks
# A session of its own compares the written database with the input, so the
# result is judged as it was stored.
write_db $out/checked.odb
set ::env(RDN_METAL_CHECK) $out/checked.odb
set ::env(RDN_METAL_RECORD) $out/shapes.rpt
set command [list openroad -exit -no_init -threads [thread_count] $::env(RDN_ROOT)/flow/eco_metal_check.tcl]
if {[catch {exec {*}$command |& tee $out/check.log >@ stdout} message]} {
  error "the checks of the routed result failed ($message), see $out/shapes.rpt"
}
file rename -force $out/checked.odb $out/final.odb
write_def $out/final.def
set splice_seconds [expr {[clock seconds] - $started}]

set record [open $out/shapes.rpt a]
puts $record "result written as $out/final.odb and $out/final.def"
puts $record "changed nets with antenna violations: $antenna_nets"
puts $record "router markers: $markers"
puts $record "pin vias kept from the base: [llength $pin_vias]"
puts $record "scratch session: $scratch_seconds s, copy and checks: $splice_seconds s"
close $record
puts "metal-only route done: [llength $changed] nets in $scratch_seconds s, copy and checks in $splice_seconds s"
