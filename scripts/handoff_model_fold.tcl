# ----------------------------------------------------------------------
# handoff_model_fold.tcl
# Flat port figures folded into one corner's timing model
# ----------------------------------------------------------------------

source scripts/handoff_common.tcl

set raw     [required_file [required_env HANDOFF_RAW]]
set netlist [required_file [required_env HANDOFF_NETLIST]]
set sdc     [required_file [required_env HANDOFF_SDC]]
set target  [required_env HANDOFF_OUT]
set work    [file rootname $raw]

# ----------------------------------------------------------------------
# Model as written
# ----------------------------------------------------------------------

# The raw model is timed without derates, as write_timing_model saw the
# block, so that its figures match the flat ones without derates
set ports [netlist_ports $netlist]
write_wrapper $ports $work.wrapper.v
port_constraints $sdc $work.ports.sdc 0

read_liberty $raw
read_verilog $work.wrapper.v
link_design bonny_jta_wrapper
read_sdc $work.ports.sdc
set_propagated_clock [all_clocks]
set model [port_figures]
write_figures $model $work.model

# ----------------------------------------------------------------------
# Differences
# ----------------------------------------------------------------------

# Inputs take the figures with derates, because the top's cell and net
# derates never reach a setup or hold constraint of the model. Outputs
# take the figures without, because the top's derates apply to their
# clock-to-output arcs as they did to the cells inside.
set derated   [read_figures $raw.derated]
set underated [read_figures $raw.underated]

# Ports bounded by a path exception keep the arcs that the tool wrote
set excepted [excepted_ports $sdc]
puts "INFO ports bounded by exceptions, not folded: $excepted"

set directions [port_bits $ports]
set shift [dict create]
set failures 0
dict for {name flat_row} $derated {
  if { $name in $excepted } {
    continue
  }
  set direction [dict get $directions $name]
  if { $direction eq "output" } {
    set flat_row [dict get $underated $name]
  }
  set model_row {none none none none}
  if { [dict exists $model $name] } {
    set model_row [dict get $model $name]
  }
  set row {}
  foreach flat $flat_row raw_value $model_row {
    if { $flat eq "none" && $raw_value eq "none" } {
      lappend row 0.0
    } elseif { $flat eq "none" || $raw_value eq "none" } {
      puts "FAIL fold $name has a figure in only one of the model and the flat block"
      incr failures
      lappend row 0.0
    } else {
      lappend row [expr {$raw_value - $flat}]
    }
  }
  dict set shift $name $row
}
if { $failures > 0 } {
  exit 1
}

# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

# Figure index of each table: setup then hold for inputs, the late
# clock-to-output delay for outputs, rise then fall
set slots {
  setup_rising,rise_constraint 0  setup_rising,fall_constraint 1
  hold_rising,rise_constraint  2  hold_rising,fall_constraint  3
  rising_edge,cell_rise        0  rising_edge,cell_fall        1
}

set in [open $raw]
set lines [split [read $in] \n]
close $in
set pin ""
set type ""
set table ""
set folded 0
set worst [dict create]
set result {}
set skip ""
foreach line $lines {
  if { $skip ne "" } {
    if { $line eq $skip } {
      set skip ""
    }
    continue
  }

  # The supplies come out as plain inputs, so they are written again as
  # supply pins, as in the kit's libraries
  if { [regexp {^(\s*)nom_voltage\s*:\s*([0-9.]+);} $line -> indent voltage] } {
    lappend result $line "${indent}voltage_map (VDD, $voltage);" "${indent}voltage_map (VSS, 0);"
    continue
  }
  if { [regexp {^(\s*)pin\("(VDD|VSS)"\)\s*\{} $line -> indent supply] } {
    lappend result "${indent}pg_pin ($supply) {" "${indent}  voltage_name : $supply;" \
      "${indent}  pg_type : primary_[expr {$supply eq "VDD" ? "power" : "ground"}];" "${indent}}"
    set skip "${indent}\}"
    continue
  }

  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> table
  if { [regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]
       && [dict exists $shift $pin] && $type ni {setup_rising hold_rising rising_edge} } {
    puts "FAIL fold $pin has an arc of type $type"
    incr failures
  }
  if { [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head numbers tail]
       && [dict exists $shift $pin] && [dict exists $slots $type,$table] } {
    set delta [lindex [dict get $shift $pin] [dict get $slots $type,$table]]
    set values {}
    foreach value [split $numbers ,] {
      lappend values [format %.5f [expr {[string trim $value] + $delta}]]
    }
    set line "$head[join $values ,]$tail"
    incr folded
    set group [regsub {\[\d+\]$} $pin {}]
    if { ![dict exists $worst $group] || abs($delta) > abs([dict get $worst $group]) } {
      dict set worst $group $delta
    }
  }
  if { [regexp {^(\s*comment\s*:\s*)"";} $line -> head] } {
    set line "$head\"Bonny-JTA func mode, port figures of the routed block folded in\";"
  }
  lappend result $line
}
if { $failures > 0 } {
  exit 1
}

set out [open $target w]
puts $out "/* Generated by scripts/handoff_model.tcl and scripts/handoff_model_fold.tcl from [file tail $raw] */"
puts -nonewline $out [join $result \n]
close $out

puts "INFO folded $folded tables"
dict for {group delta} $worst {
  puts [format "INFO %-14s largest shift %8.1f ps" $group $delta]
}
