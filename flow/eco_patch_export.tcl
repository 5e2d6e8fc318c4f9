# Gates of the current block as a Verilog module for the spare map

# Names are written as OpenROAD's write_verilog writes them, without odb's
# escapes (b_read_bank\[1\] becomes \b_read_bank[1] ), so that the patch
# reads like the flow's netlists.
proc eco_verilog_name {name} {
  set name [regsub -all {\\(.)} $name {\1}]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}

proc eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A net becomes an input port when no gate of the set drives it, and an
# output port when anything outside the set reads it (a cell, a register or
# a block port). A gate output that nothing reads stays an internal wire.
# The block defaults to the session's own, and another database's block
# (such as revision B's synthesized netlist) can be given instead.
proc eco_patch_export {instance_names module_name file_name {block ""}} {
  if {$block eq ""} {
    set block [ord::get_db_block]
  }

  # Members
  set members [dict create]
  foreach name $instance_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_patch_export: no instance $name"
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      error "eco_patch_export: $name ([$master getName]) is not a combinational cell"
    }
    dict set members $name $inst
  }
  if {[dict size $members] == 0} {
    error "eco_patch_export: no instances given"
  }

  # Ports and wires
  set inputs [dict create]
  set outputs [dict create]
  set wires [dict create]
  dict for {name inst} $members {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          error "eco_patch_export: input $name/[$mterm getName] is not connected"
        }
        set driver [eco_net_driver $net]
        if {$driver ne "" && [dict exists $members [$driver getName]]} {
          dict set wires [$net getName] 1
        } else {
          dict set inputs [$net getName] 1
        }
      } elseif {$net ne "NULL"} {
        set read_outside [expr {[llength [$net getBTerms]] > 0}]
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          if {![dict exists $members [[$load getInst] getName]]} {
            set read_outside 1
          }
        }
        if {$read_outside} {
          dict set outputs [$net getName] 1
        } else {
          dict set wires [$net getName] 1
        }
      }
    }
  }
  foreach net [dict keys $outputs] {
    dict unset wires $net
  }

  # Module
  set input_names [lsort -dictionary [dict keys $inputs]]
  set output_names [lsort -dictionary [dict keys $outputs]]
  set port_list {}
  foreach net [concat $input_names $output_names] {
    lappend port_list "  [eco_verilog_name $net]"
  }
  set out [open $file_name w]
  puts $out "module $module_name ("
  puts $out [join $port_list ",\n"]
  puts $out ");"
  foreach net $input_names {
    puts $out "  input [eco_verilog_name $net];"
  }
  foreach net $output_names {
    puts $out "  output [eco_verilog_name $net];"
  }
  foreach net [lsort -dictionary [dict keys $wires]] {
    puts $out "  wire [eco_verilog_name $net];"
  }
  foreach name [lsort -dictionary [dict keys $members]] {
    set inst [dict get $members $name]
    set pins {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set value [expr {$net eq "NULL" ? "" : [eco_verilog_name [$net getName]]}]
      lappend pins "    .[$mterm getName]($value)"
    }
    puts $out "  [[$inst getMaster] getName] [eco_verilog_name $name] ("
    puts $out [join $pins ",\n"]
    puts $out "  );"
  }
  puts $out "endmodule"
  close $out

  puts "eco_patch_export: [dict size $members] cells, [llength $input_names] inputs,\
    [llength $output_names] outputs, $file_name"
  return [list $input_names $output_names]
}
