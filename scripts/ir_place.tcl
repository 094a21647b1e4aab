# ----------------------------------------------------------------------
# ir_place.tcl
# Static IR drop of the placed grid at gated power
# ----------------------------------------------------------------------
#
# openroad -exit scripts/ir_place.tcl, from the project root, with IR_DB,
# IR_POWER (a sign-off ir script that holds the workload's instance power)
# and IR_OUT set. IR_CASE names an optional bad case.

set failures 0

proc verdict { name ok detail } {
  global failures
  puts [format "%s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if { !$ok } {
    incr failures
  }
}

proc give_up { detail } {
  puts "FAIL ir_input     $detail"
  exit 1
}

foreach name {IR_DB IR_POWER IR_OUT} {
  if { ![info exists env($name)] } {
    give_up "$name is not set"
  }
}
foreach path [list $env(IR_DB) $env(IR_POWER) signoff/bonny_jta.limits.toml] {
  if { ![file readable $path] } {
    give_up "missing $path"
  }
}
file mkdir $env(IR_OUT)

# ----------------------------------------------------------------------
# Limit and stated macro power
# ----------------------------------------------------------------------

set channel [open signoff/bonny_jta.limits.toml]
set limits [read $channel]
close $channel
if { ![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $limits -> limit_pct] } {
  give_up "no ir_drop_pct in the limits"
}
set stated_mw [dict create]
foreach {- master mw} [regexp -all -inline -line {^macro_mw\.(\w+)\s*=\s*([0-9.]+)} $limits] {
  dict set stated_mw $master $mw
}

# Liberty power that each macro keeps once its clock is gated by its own
# access. The LTF banks and delay lines keep about 14 mW between them,
# shared in proportion to their ungated Liberty power (2.82 and 3.68 mW a
# macro), and the tracker macros keep next to none.
set gated_liberty_mw [dict create \
  fakeram_256x64     0.66 \
  fakeregfile_128x64 0.86 \
  fakeregfile_64x64  0.00]

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

read_db $env(IR_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

if { [info exists env(IR_CASE)] && $env(IR_CASE) ne "" } {
  puts "case: $env(IR_CASE)"
  source $env(IR_CASE)
}

# The kit's extraction figures, in ohms a square for metals and ohms a
# cut for vias. The LEF has none, and M8 and M9 are no thicker than M7.
set sheet_ohms {
  M1 1.268   V1 17.2
  M2 0.832   V2 17.2
  M3 0.654   V3 17.2
  M4 0.487   V4 11.8
  M5 0.463   V5 11.8
  M6 0.380   V6  8.2
  M7 0.401   V7  8.2
  M8 0.401   V8  6.3
  M9 0.401
}
dict for {layer ohms} $sheet_ohms {
  [$tech findLayer $layer] setResistance $ohms
}

# ----------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------

# The sign-off ir script lists the workload's power for every routed
# instance. Clock tree and hold cells are not placed yet, so the cells
# that are take the whole standard-cell power, scaled up by one factor.
set channel [open $env(IR_POWER)]
set text [read $channel]
close $channel
if { ![regexp -line {^set ::so::watts \[(list .*)\]$} $text -> watts_command] } {
  give_up "no instance power in $env(IR_POWER)"
}
set workload_watts [eval $watts_command]
unset text watts_command

set cell_total 0.0
set cell_placed 0.0
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [string map {\\ {}} [$inst getName]] $inst
}
dict for {name watts} $workload_watts {
  if { [string match */u_macro $name] } {
    continue
  }
  set cell_total [expr {$cell_total + $watts}]
  if { [dict exists $placed $name] } {
    set cell_placed [expr {$cell_placed + $watts}]
  }
}
if { $cell_placed <= 0.0 } {
  give_up "no placed instance has a power in $env(IR_POWER)"
}
set scale [expr {$cell_total / $cell_placed}]

set total_watts 0.0
set macro_count [dict create]
dict for {name inst} $placed {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] } {
    if { ![dict exists $stated_mw $master] || ![dict exists $gated_liberty_mw $master] } {
      give_up "no gated power for macro $master"
    }
    set watts [expr {1e-3 * ([dict get $stated_mw $master] + [dict get $gated_liberty_mw $master])}]
    dict incr macro_count $master
  } elseif { [dict exists $workload_watts $name] } {
    set watts [expr {$scale * [dict get $workload_watts $name]}]
  } else {
    set watts 0.0
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total_watts [expr {$total_watts + $watts}]
}

puts [format "standard cells %.2f mW (%.2f mW placed, scaled by %.3f)" \
  [expr {1e3 * $cell_total}] [expr {1e3 * $cell_placed}] $scale]
dict for {master count} $macro_count {
  puts [format "macros %-20s %2d x %.2f mW" $master $count \
    [expr {[dict get $stated_mw $master] + [dict get $gated_liberty_mw $master]}]]
}
puts [format "total %.2f mW" [expr {1e3 * $total_watts}]]

# ----------------------------------------------------------------------
# Drop per net
# ----------------------------------------------------------------------

# TT supply. The M9 straps are the block's pins, and the solver feeds
# each net over the whole of them.
set supply 0.70
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

foreach {net rail} [list VDD $supply VSS 0.0] {
  set voltages $env(IR_OUT)/$net.voltage.csv
  file delete $voltages
  if { [catch {analyze_power_grid -net $net -voltage_file $voltages} message] } {
    verdict ir_drop_$net 0 "analysis stopped: $message"
    continue
  }
  if { ![file readable $voltages] } {
    verdict ir_drop_$net 0 "no voltage file"
    continue
  }

  set channel [open $voltages]
  gets $channel
  set worst -1.0
  set points 0
  while { [gets $channel line] >= 0 } {
    set fields [split $line ,]
    if { [llength $fields] != 6 || ![string is double -strict [lindex $fields 5]] } {
      close $channel
      give_up "unparsed line in $voltages: $line"
    }
    set drop [expr {abs($rail - [lindex $fields 5])}]
    if { $drop > $worst } {
      set worst $drop
      lassign $fields worst_name - - worst_x worst_y
    }
    incr points
  }
  close $channel
  if { $points == 0 } {
    verdict ir_drop_$net 0 "empty voltage file"
    continue
  }

  set pct [expr {100.0 * $worst / $supply}]
  verdict ir_drop_$net [expr {$pct <= $limit_pct}] \
    [format "%.2f %% (%.1f mV) against %.1f %%, worst at %s (%.2f, %.2f)" $pct [expr {1e3 * $worst}] \
      $limit_pct [string map {\\ {}} $worst_name] $worst_x $worst_y]
}

# Outlines for the drop map
set channel [open $env(IR_OUT)/outlines.csv w]
puts $channel "kind,name,x0,y0,x1,y1"
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts $channel [format "die,%s,%.3f,%.3f,%.3f,%.3f" [$block getName] \
  [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  puts $channel [format "macro,%s,%.3f,%.3f,%.3f,%.3f" [string map {\\ {}} [$inst getName]] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $channel

exit [expr {$failures > 0}]
