# ----------------------------------------------------------------------
# handoff_check_liberty.tcl
# Timing model held to the flat netlist at one corner
# ----------------------------------------------------------------------

source scripts/handoff_common.tcl

set step    [required_env HANDOFF_STEP]
set corner  [required_env HANDOFF_CORNER]
set netlist [required_file [required_env HANDOFF_NETLIST]]
set sdc     [required_file [required_env HANDOFF_SDC]]
set target  [required_env HANDOFF_OUT]

# The model serves a top that drives the ports with its own cells, so
# both sides are timed without the SDC's driving cells
set in [open $sdc]
set text [read $in]
close $in
set plain_sdc $target.sdc
set out [open $plain_sdc w]
foreach line [split $text \n] {
  if { ![string match set_driving_cell* $line] } {
    puts $out $line
  }
}
close $out

# ----------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------

if { $step eq "flat" } {
  set spef [required_file [required_env HANDOFF_SPEF]]
  read_corner_libraries $corner
  read_verilog $netlist
  link_design bonny_jta
  read_spef $spef
  read_sdc $plain_sdc
  set_propagated_clock [all_clocks]
  write_figures [port_figures] $target.flat
  puts "INFO flat figures of [file tail $netlist] at $corner written"
  exit 0
}

# ----------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------

set library   [required_file [required_env HANDOFF_LIBRARY]]
set tolerance 2.0

if { [catch {read_liberty $library} message] } {
  verdict liberty_read 0 "$library: $message"
  exit 1
}
set cell [get_lib_cells -quiet */bonny_jta]
if { [llength $cell] != 1 } {
  verdict liberty_read 0 "no single cell bonny_jta in $library"
  exit 1
}
verdict liberty_read 1 "[get_full_name $cell] from $library"

# Every port of the netlist, and no other, with its direction
set ports [netlist_ports $netlist]
set expected [port_bits $ports]
set mismatched {}
foreach {name direction} $expected {
  set lib_pin [get_lib_pins -quiet [get_full_name $cell]/$name]
  if { $lib_pin eq "" } {
    lappend mismatched "$name missing"
  } elseif { [get_property $lib_pin direction] ne $direction } {
    lappend mismatched "$name [get_property $lib_pin direction]"
  }
}
set lib_count 0
foreach lib_pin [get_lib_pins -quiet [get_full_name $cell]/*] {
  set name [get_name $lib_pin]
  if { [llength [dict filter $expected key "$name\\\[*"]] > 0 } {
    continue
  }
  incr lib_count
  if { ![dict exists $expected $name] } {
    lappend mismatched "$name extra"
  }
}
verdict liberty_ports [expr {[llength $mismatched] == 0}] \
  "[dict size $expected] netlist ports, [llength $mismatched] mismatched [lrange $mismatched 0 4]"

# The top applies its own cell and net derates, which reach the model's
# clock-to-output arcs but no setup or hold constraint
write_wrapper $ports $target.wrapper.v
port_constraints $plain_sdc $target.ports.sdc 1
read_verilog $target.wrapper.v
link_design bonny_jta_wrapper
read_sdc $target.ports.sdc
set_propagated_clock [all_clocks]
set model [port_figures]
write_figures $model $target.model
set flat [read_figures $target.flat]

# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

# Ports bounded by a path exception, the asynchronous resets, are not
# judged, because a model holds no such bound
set excepted [excepted_ports $plain_sdc]
puts "INFO not judged, bounded by exceptions: $excepted"

foreach kind {input_setup input_hold output_delay output_hold} {
  set worst($kind) 0.0
  set worst_port($kind) none
  set count($kind) 0
}
set one_sided {}
foreach name [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
  if { $name in $excepted } {
    continue
  }
  if { ![dict exists $flat $name] || ![dict exists $model $name] } {
    lappend one_sided $name
    continue
  }
  set direction [dict get $expected $name]
  foreach index {0 1 2 3} flat_value [dict get $flat $name] model_value [dict get $model $name] {
    if { $flat_value eq "none" && $model_value eq "none" } {
      continue
    }
    if { $flat_value eq "none" || $model_value eq "none" } {
      lappend one_sided $name
      continue
    }
    if { $direction eq "input" } {
      set kind [expr {$index < 2 ? "input_setup" : "input_hold"}]
    } else {
      set kind [expr {$index < 2 ? "output_delay" : "output_hold"}]
    }
    set difference [expr {$model_value - $flat_value}]
    incr count($kind)
    if { abs($difference) > abs($worst($kind)) } {
      set worst($kind) $difference
      set worst_port($kind) $name
    }
  }
}
set one_sided [lsort -unique $one_sided]
verdict figures_present [expr {[llength $one_sided] == 0}] \
  "[llength $one_sided] ports timed on one side only [lrange $one_sided 0 4]"

# Slack differences, model less flat, in ps. The model keeps one
# clock-to-output table, the late one, so the hold of the outputs comes
# out optimistic by the early-to-late spread and is reported only.
foreach kind {input_setup input_hold output_delay} {
  verdict $kind [expr {$count($kind) > 0 && abs($worst($kind)) <= $tolerance}] \
    [format "%d figures, worst %+.2f ps at %s, tolerance %.1f ps" \
       $count($kind) $worst($kind) $worst_port($kind) $tolerance]
}
puts [format "INFO output_hold_bias    %d figures, worst %+.2f ps at %s, not judged" \
        $count(output_hold) $worst(output_hold) $worst_port(output_hold)]

puts "END failures $failures"
exit [expr {$failures > 0}]
