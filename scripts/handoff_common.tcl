# ----------------------------------------------------------------------
# handoff_common.tcl
# Libraries, port figures and constraints for the hand-off views
# ----------------------------------------------------------------------

proc required_env { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL input $name is not set"
    exit 1
  }
  return $::env($name)
}

proc required_file { path } {
  if { ![file readable $path] } {
    puts "FAIL input missing file $path"
    exit 1
  }
  return $path
}

# ----------------------------------------------------------------------
# Check results
# ----------------------------------------------------------------------

set failures 0

proc verdict { name ok detail } {
  global failures
  puts [format "%s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if { !$ok } {
    incr failures
  }
}

# Every warning of a read counts, since a name that the netlist lacks
# shows only as a warning and the command is then dropped
proc read_warnings { command } {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  set warnings {}
  foreach line [split $text \n] {
    if { [regexp {^(Warning|Error)} $line] } {
      lappend warnings $line
    }
  }
  if { $status } {
    lappend warnings "Error: $message"
  }
  return $warnings
}

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# The flow's threshold voltages at one process corner. The macros have
# one typical view, which serves every corner.
proc read_corner_libraries { process } {
  if { $process ni {SS TT FF} } {
    puts "FAIL input unknown corner $process"
    exit 1
  }
  set lib_dir [required_env FLOW_HOME]/platforms/asap7/lib/NLDM
  foreach vt {LVT SLVT} {
    foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz \
                       INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                       OA_${vt}_${process}_nldm_211120.lib.gz \
                       SEQ_${vt}_${process}_nldm_220123.lib \
                       SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
      read_liberty [required_file $lib_dir/asap7sc7p5t_$name]
    }
  }
  foreach macro {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty [required_file $lib_dir/$macro.lib]
  }
}

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# Port declarations of the netlist's top module, as {direction range name}
proc netlist_ports { netlist } {
  set file [open [required_file $netlist]]
  set ports {}
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^\s;]+)\s*;} $line -> direction range name] } {
      lappend ports [list $direction $range $name]
    } elseif { [regexp {^\s*wire\s} $line] || [regexp {^\s*endmodule} $line] } {
      break
    }
  }
  close $file
  return $ports
}

# One bit a name, as the LEF and Liberty spell them
proc port_bits { ports } {
  set bits {}
  foreach port $ports {
    lassign $port direction range name
    if { [regexp {\[(\d+):(\d+)\]} $range -> high low] } {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]" $direction
      }
    } else {
      lappend bits $name $direction
    }
  }
  return $bits
}

# A top module with the block's own ports and one instance of the model
proc write_wrapper { ports path } {
  set names {}
  foreach port $ports {
    lappend names [lindex $port 2]
  }
  set out [open $path w]
  puts $out "module bonny_jta_wrapper ([join $names {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $out "  $direction $range $name;"
  }
  set connections {}
  foreach name $names {
    lappend connections ".$name\($name\)"
  }
  puts $out "  bonny_jta u_block ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The commands of a written SDC that name only ports and clocks. Pins,
# cells and library cells of the netlist are not seen by a model.
proc port_constraints { source target keep_derates } {
  set in [open [required_file $source]]
  set text [string map [list "\\\n" " "] [read $in]]
  close $in
  set out [open $target w]
  foreach command [split $text \n] {
    if { [regexp {get_pins|get_cells|get_lib_cells|^current_design|^set_driving_cell} $command] } {
      continue
    }
    if { !$keep_derates && [regexp {^set_timing_derate} $command] } {
      continue
    }
    puts $out $command
  }
  close $out
}

# Ports that an SDC bounds by a path exception from the port, such as the
# asynchronous resets. A model's setup arcs cannot hold such a bound.
proc excepted_ports { sdc } {
  set in [open [required_file $sdc]]
  set text [string map [list "\\\n" " "] [read $in]]
  close $in
  set ports {}
  foreach command [split $text \n] {
    if { [regexp {^set_(max_delay|min_delay|false_path|multicycle_path)\s.*-from\s+(.*)} $command -> kind from] } {
      regsub { -(to|through) .*} $from {} from
      foreach {match name} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
        lappend ports $name
      }
    }
  }
  return [lsort -unique $ports]
}

# ----------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------

# Worst setup and hold slack at each port for each edge of its data, in
# ps. Clock ports, ports held by case analysis and unread inputs have no
# figure. The top-level net carries the port's name.
proc port_figures { } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set figures [dict create]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if { $name in $clock_ports || [sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X" } {
      continue
    }
    set net [get_nets -quiet $name]
    if { $net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0 } {
      continue
    }
    set row {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      set value [get_property $port $property]
      lappend row [expr {[string is double -strict $value] && abs($value) < 1e9 ? $value : "none"}]
    }
    if { $row ne {none none none none} } {
      dict set figures $name $row
    }
  }
  return $figures
}

proc write_figures { figures path } {
  set out [open $path w]
  dict for {name row} $figures {
    puts $out "$name $row"
  }
  close $out
}

proc read_figures { path } {
  set in [open [required_file $path]]
  set figures [dict create]
  while { [gets $in line] >= 0 } {
    set fields [split $line " "]
    dict set figures [lindex $fields 0] [lrange $fields 1 end]
  }
  close $in
  return $figures
}
