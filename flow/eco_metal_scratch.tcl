# Scratch session of the metal-only ECO route (flow/eco_metal_route.tcl)

source $::env(RDN_ROOT)/flow/settings.tcl
source $::env(RDN_ROOT)/flow/eco_common.tcl
source $::env(RDN_ROOT)/flow/eco_wires.tcl
set scratch $::env(RDN_METAL_SCRATCH)

# Views and layout
# The session starts from the DEF, which carries no routing guides. From the
# database the router also read the flow's old guides of every held net and
# stopped on them (DRT-0218, guide not connected to design).
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(RDN_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $scratch/in.def
set block [ord::get_db_block]

set changed {}
set file [open $::env(RDN_METAL_NETS)]
foreach name [split [read $file] "\n"] {
  set name [string trim $name]
  if {$name ne ""} {
    dict set changed $name 1
  }
}
close $file

# Fill
# The flow routes before fill goes in, and fill holds only supply rails,
# which the special wires of the supplies already carry. Only this session
# loses it.
remove_fillers

# Held nets
# Every net that is not changed becomes special, its wire turned into
# special wires. The detailed router never moves a special wire, and it
# would move a plain one. A box of shape type NONE is extended by half its
# width at both ends in the router, so the boxes get type COREWIRE, which
# it takes as they are.
set held 0
set held_wires 0
set held_boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr held_wires
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      lassign $shape kind name
      if {$kind eq "rect"} {
        lassign [lrange $shape 2 end] x1 y1 x2 y2
        if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
          error "net [$net getName] has a box of odd width and height on $name, which the router cannot take as a special wire"
        }
        odb::dbSBox_create $swire [[$block getTech] findLayer $name] $x1 $y1 $x2 $y2 COREWIRE
      } elseif {$kind eq "techvia"} {
        odb::dbSBox_create $swire [[$block getTech] findVia $name] {*}[lrange $shape 2 3] COREWIRE
      } else {
        odb::dbSBox_create $swire [$block findVia $name] {*}[lrange $shape 2 3] COREWIRE
      }
      incr held_boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held nets: $held, $held_wires of them routed, in $held_boxes special boxes"

dict for {name unused} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the DEF"
  }
  if {[$net getWire] ne "NULL"} {
    error "changed net $name has a wire in the DEF"
  }
}

# Pin contacts
# A contact that the base database has on a changed net's pin (an mcon of
# L1M1_PR_MR) must be used again, because li1 and mcon may not change. The
# router lands its contacts wherever its own pin access puts them, and with
# the held wires around it that was often another spot on the pin, whatever
# blockages stood there. So in this session the pin leaves its net, and the
# net gets a block pin on met1 over the old contact's met1 enclosure
# instead. The splice puts the contact itself back, from that met1 box.
set pin_vias {}
if {[file exists $scratch/pin_vias.txt]} {
  set file [open $scratch/pin_vias.txt]
  set pin_vias [split [string trim [read $file]] "\n"]
  close $file
}
set met1 [[$block getTech] findLayer met1]
set contacts [open $scratch/contacts.txt w]
set seen {}
set pin_nets {}
foreach entry $pin_vias {
  lassign $entry inst_name pin_name kind via_name x y
  if {$kind ne "techvia" || $via_name ne "L1M1_PR_MR"} {
    error "pin via $entry is no L1M1_PR_MR contact"
  }
  if {[dict exists $seen $inst_name/$pin_name/$x/$y]} continue
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  if {[dict exists $pin_nets $inst_name/$pin_name]} {
    set net [dict get $pin_nets $inst_name/$pin_name]
  } else {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "pin $inst_name/$pin_name of a changed net has no net in the scratch session"
    }
    dict set pin_nets $inst_name/$pin_name $net
    $iterm disconnect
  }
  dict set seen $inst_name/$pin_name/$x/$y 1
  set name eco_contact_[dict size $seen]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $met1 [expr {$x - 145}] [expr {$y - 115}] [expr {$x + 145}] [expr {$y + 115}]
  $bpin setPlacementStatus FIRM
  puts $contacts [list $name $inst_name $pin_name $x $y]
}
close $contacts
puts "pin contacts kept: [dict size $seen] on [dict size $pin_nets] pins"

# Global routing
source $::env(RDN_ROOT)/flow/route.tcl
global_route -congestion_iterations 30 -congestion_report_file $scratch/congestion.rpt -verbose

# Detailed routing
set route_arguments [list -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -output_drc $scratch/route_drc.rpt -verbose 1]
eco_detailed_route $block $route_arguments

write_db $scratch/routed.odb
