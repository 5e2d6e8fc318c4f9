# Logic model of the revision B ECOs: both netlists simulated on random
# patterns, and the revision A nets that carry a revision B source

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

proc is_diode {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"}]
}

