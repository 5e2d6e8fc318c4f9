# Antenna repair after an ECO, on its routed result (RDN_ECO_OUT)

source $::env(RDN_ROOT)/flow/settings.tcl
set out $::env(RDN_ECO_OUT)
read_db $out/final.odb
set block [ord::get_db_block]
source $::env(RDN_ROOT)/flow/route.tcl
source $::env(RDN_ROOT)/flow/eco_common.tcl

set fill_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill_masters [[$inst getMaster] getName]
  }
}
set fill_masters [lsort -unique $fill_masters]

set region [$block findRegion eco_decode]
set group [$block findGroup eco_decode]
if {$region eq "NULL" || $group eq "NULL"} {
  error "the database has no ECO region eco_decode"
}
set areas [allowed_areas $block]
foreach box [$region getBoundaries] {
  lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Gate pins of the report's violations, as net and pin names
proc antenna_violations {report} {
  set file [open $report]
  set found {}
  set net ""
  set pin ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin: +(\S+) \(} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} {
        close $file
        error "antenna report line without a net or pin: $line"
      }
      dict set found $net $pin 1
    }
  }
  close $file
  return $found
}

# repair_antennas places no diode here. It names its diodes ANTENNA_<n>
# from 0 in every session and crashed on a name that the routed database
# already held (signal 11 in setDiodeLoc), and renaming the flow's diodes
# aside around it left the detailed router without access points on them
# (DRT-1231). Its jumpers are used, and the diodes below take names of their
# own.
set diode_master_name sky130_fd_sc_hd__diode_2
set diode_master [[ord::get_db] findMaster $diode_master_name]
set diode_margin [expr {10 * [$block getDbUnitsPerMicron]}]
# Each round puts a diode beside every gate that the check reports,
# legalizes it with every other cell locked and routes the net again.
set route_arguments [list -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -output_drc $out/route_antenna_drc.rpt -verbose 1]
set diodes {}
set rounds 0
while {[check_antennas -report_file $out/antennas.log]} {
  if {[incr rounds] > $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    error "antenna violations left after $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) repairs"
  }
  set violations [antenna_violations $out/antennas.log]
  if {![dict size $violations]} {
    error "check_antennas reports violations, but none was read from $out/antennas.log"
  }
  if {$rounds == 1} {
    remove_fillers
  }
  global_route -start_incremental

  # Jumpers first
  # The router also moves nets that the ECO does not touch, such as the
  # clock leaf net of the bank 5 and 7 gates, whose gates lie outside the
  # channels. On run r10's database diodes at the nearest channel point did
  # not protect them in five rounds, and a layer hop near each gate, which
  # adds no cell, cleared that net in two. Diodes follow for what is left.
  if {$rounds <= 2} {
    repair_antennas $diode_master_name -jumper_only -iterations 1
    global_route -end_incremental
    foreach net_name [dict keys $violations] {
      set net [$block findNet $net_name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    eco_detailed_route $block $route_arguments
    continue
  }

  set round_diodes {}
  dict for {net_name pins} $violations {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "antenna report names net $net_name, which the block lacks"
    }
    foreach pin_name [dict keys $pins] {
      set split [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "antenna report names pin $pin_name, whose instance the block lacks"
      }
      # No ECO cell may stand beside a gate outside the channels, such as a
      # bank's clock gate whose leaf net the router moved. Its diode goes to
      # the nearest point of a channel instead, and the next check shows
      # whether the rerouted net reaches it low enough to help.
      set name eco_diode_[llength $diodes]
      set diode [odb::dbInst_create $block $diode_master $name]
      set box [$inst getBBox]
      if {[inside_area $box $areas]} {
        $diode setLocation [$box xMin] [$box yMin]
        if {[$inst getGroup] eq $group} {
          $group addInst $diode
        }
      } else {
        lassign [nearest_point [$box xMin] [$box yMin] $areas $diode_margin] distance x y
        $diode setLocation $x $y
      }
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      lappend diodes $name
      lappend round_diodes $name
      puts "  diode $name on [$net getName] at $pin_name"
    }
  }

  # Only the new diodes move
  place_new_cells $round_diodes $areas
  foreach name $round_diodes {
    if {![inside_area [[$block findInst $name] getBBox] $areas]} {
      error "diode $name was placed outside the macro channels and the ECO region"
    }
  }

  global_route -end_incremental
  foreach net_name [dict keys $violations] {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  eco_detailed_route $block $route_arguments
}
puts "antenna repair: $rounds rounds, [llength $diodes] diodes"
if {!$rounds} {
  exit
}

# Fill, supplies and results
filler_placement $fill_masters
global_connect
check_placement -verbose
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
