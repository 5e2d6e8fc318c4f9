# Revision B on revision A's spare cells: checks of the routed ECO

source $::env(RDN_ROOT)/flow/settings.tcl

# Timing views
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macro_lib $::env(RDN_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
define_corners slow fast
read_liberty -corner slow $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $macro_lib
read_liberty -corner fast $kit_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $macro_lib

set out $::env(RDN_ECO_OUT)
read_db $out/routed.odb
set block [ord::get_db_block]
set record [open $out/eco_record.txt a]
proc note {text} {
  puts $text
  puts $::record $text
}

proc read_lines {file} {
  set stream [open $file]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  return $lines
}

# Antennas of the routed nets
set violations {}
foreach name [read_lines $out/route_nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "routed net $name is missing"
  }
  if {[check_antennas -net $name] > 0} {
    lappend violations $name
  }
}
note "antenna: [llength $violations] routed nets in violation"
foreach name $violations {
  note "  antenna violation: $name"
}

# Timing of the changed endpoints on the platform's extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
set ::clock_tree_built 1
source $::env(RDN_ROOT)/flow/constraints/rdn_flow.sdc

proc sta_pin {name} {
  regsub -all {[^A-Za-z0-9_/]} [string map {\\ {}} $name] {\\&} pattern
  return [get_pins -regexp ^$pattern\$]
}
set changed [read_lines $out/changed_endpoints.txt]
set endpoint_pins [lmap name $changed {sta_pin $name}]
set missed 0
foreach corner {slow fast} {
  foreach delay {max min} {
    report_checks -to $endpoint_pins -corner $corner -path_delay $delay -format end -endpoint_path_count 1 \
      -group_path_count [llength $changed]
    set worst ""
    foreach path [find_timing_paths -to $endpoint_pins -corner $corner -path_delay $delay \
        -group_path_count [llength $changed]] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        incr missed
      }
    }
    note [format "changed endpoints, %s %s: worst slack %.3f ns" $corner $delay $worst]
  }
}
report_checks -to $endpoint_pins -corner slow -path_delay max -format full_clock_expanded -fields {slew cap input_pins} -digits 3
report_checks -to $endpoint_pins -corner fast -path_delay min -format full_clock_expanded -fields {slew cap input_pins} -digits 3

set slow_pins 0
foreach name [read_lines $out/route_nets.txt] {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [string map {\\ {}} $name]]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > 0.5} {
      note [format "  slew %.3f ns at %s" $slew [get_full_name $pin]]
      incr slow_pins
    }
  }
}
note "pins of routed nets over 0.5 ns of slew: $slow_pins"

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
close $record

if {[llength $violations]} {
  error "[llength $violations] routed nets break the antenna rule"
}
if {$missed} {
  error "$missed changed endpoints miss setup or hold"
}
if {$slow_pins} {
  error "$slow_pins pins of routed nets over 0.5 ns of slew"
}
