# ----------------------------------------------------------------------
# eco1_fix.tcl
# Timing and electrical repair on the routed ECO-1 database
# ----------------------------------------------------------------------
#
# The first ECO stage (eco1.tcl) routes every signal net again after a
# new global route. Nets around the new cells then run longer than in
# release 1.0, and sign-off of run eco1-route-6 found setup at SS, hold
# at FF, slew and capacitance missed on nets that the change does not
# touch. This stage repairs them on the routed database with the
# routes' own global-route guides as parasitics, adds only buffers
# (start cells keep their place and master), and leaves every signal
# net for the flow's detailed-route step with its guides kept.

set results $::env(RESULTS_DIR)
set routed  $::env(ECO1_ROUTED)

source [file join [file dirname [info script]] eco_setup.tcl]

read_db $routed/5_route.odb
set block [ord::get_db_block]
remove_fillers

# ----------------------------------------------------------------------
# Parasitics of the routed block
# ----------------------------------------------------------------------

extract_routed $results/eco1_fix_start.spef
define_scenes

# Worst slack of each scene and the slew and capacitance misses, as
# FLW-0971 and FLW-0992 lines
proc report_stage {title} {
  set report $::env(RESULTS_DIR)/eco1_fix_check.txt
  report_scenes $title $report
  report_check_types -max_slew -max_capacitance -violators > $report
  set misses 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if { [string match "*(VIOLATED)*" $line] } {
      incr misses
    }
  }
  close $file
  utl::info FLW 992 "$title slew and capacitance misses: $misses"
}

# ----------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------

set start_cells [dict create]
foreach instance [$block getInsts] {
  dict set start_cells [$instance getName] [[$instance getMaster] getName]
}

# Every net that the repair leaves as it is keeps the parasitics of its
# routed wires. A net that the repair makes or changes gets them from its
# global route, which the router makes again for it as the repair goes:
# the global router takes the database's guides, estimate_parasitics
# puts it in charge of the changed nets, and the extraction then
# replaces its figures for every present net. With the global-route
# figures alone, hold at FF read -20.9 ps in shift where the extraction
# reads -3.7, and setup at SS -66.5 ps where it reads -55.5 (run
# eco1-fix-probe-1).
global_route -start_incremental -allow_congestion
estimate_parasitics -global_routing
read_spef $results/eco1_fix_start.spef
report_stage before

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Only buffers are added: no start cell is sized, swapped or removed, so
# that every start cell keeps its place and master. The HB delay cells
# are freed for the hold repair only, as in the closure ECO stage.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}]

repair_design -slew_margin $::env(ECO1_FIX_SLEW_MARGIN) -cap_margin $::env(ECO1_FIX_CAP_MARGIN) -verbose

# The Liberty limits reach cell pins only, and repair_design does not
# buffer a net that ends at a port. Sign-off holds every pin to the
# specification's 320 ps at SS, so an output port over that limit gets a
# buffer beside it: a scan_out port buffer that drove 178 um to its port
# read 334 ps at sign-off.
set_max_transition 320 [all_outputs]
set report $results/eco1_fix_ports.txt
report_check_types -max_slew -violators > $report
set file [open $report]
set ports {}
foreach line [split [read $file] "\n"] {
  if { [string match "*(VIOLATED)*" $line] && [lindex $line 0] ni $ports
       && [$block findBTerm [lindex $line 0]] ne "NULL" } {
    lappend ports [lindex $line 0]
  }
}
close $file
foreach port $ports {
  set box [[$block findBTerm $port] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set name [string map {[ _ ] {}} $port]
  insert_buffer -buffer_cell $::env(ECO1_FIX_DRIVE_CELL) -net [get_nets [[[$block findBTerm $port] getNet] getName]] \
    -location [list $x $y] -buffer_name eco1_fix_port_$name -net_name eco1_fix_port_net_$name
  utl::info FLW 997 "port $port over 320 ps, buffered at $x $y"
}

# repair_design also sizes drivers up, which a start cell may not be (run
# eco1-fix-probe-1: nine HB4xp67 cells of the input delay chains and two
# scan flops). Each such cell gets its own master back and a buffer
# beside it that drives its net, so that it drives one input.
set driven 0
foreach name [dict keys $start_cells] {
  set instance [$block findInst $name]
  if { $instance eq "NULL" || [[$instance getMaster] getName] eq [dict get $start_cells $name] } {
    continue
  }
  $instance swapMaster [[ord::get_db] findMaster [dict get $start_cells $name]]
  lassign [$instance getLocation] x y
  foreach iterm [$instance getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      incr driven
      insert_buffer -buffer_cell $::env(ECO1_FIX_DRIVE_CELL) -net [get_nets [[$iterm getNet] getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco1_fix_drive_$driven -net_name eco1_fix_drive_net_$driven
    }
  }
  utl::info FLW 996 "start cell $name keeps [dict get $start_cells $name], its net driven by eco1_fix_drive_$driven"
}
repair_timing -setup -setup_margin $::env(ECO1_FIX_SETUP_MARGIN) -sequence buffer -skip_pin_swap \
  -skip_gate_cloning -skip_size_down -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap -verbose
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(ECO1_FIX_HOLD_MARGIN) -setup_margin 0 -verbose

# A start cell that a repair sized or removed fails the stage
set resized 0
foreach name [dict keys $start_cells] {
  set instance [$block findInst $name]
  if { $instance eq "NULL" } {
    utl::error FLW 993 "start cell $name removed by the repair"
  }
  if { [[$instance getMaster] getName] ne [dict get $start_cells $name] } {
    utl::warn FLW 994 "start cell $name changed from [dict get $start_cells $name] to [[$instance getMaster] getName]"
    incr resized
  }
}
if { $resized } {
  utl::error FLW 995 "$resized start cells changed master"
}

# Legalisation moves the new buffers alone
set locked {}
foreach instance [$block getInsts] {
  if { [dict exists $start_cells [$instance getName]] && [$instance getPlacementStatus] eq "PLACED" } {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
}
detailed_placement
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
check_placement
global_route -end_incremental -allow_congestion
report_stage after

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

# The detailed router does not take the wires of this database as
# connected: with only the changed nets' wires taken out it stood at 1.3
# million violations at 30% of its first iteration, whether the kept
# nets kept their guides or not (hold-repair trials on eco1-route-6). So
# every signal wire is taken out and every net keeps its guide, which the
# global route above changed only for the nets that the repair touched.
set added 0
set buffers [open $results/eco1_fix_cells.txt w]
foreach instance [$block getInsts] {
  if { ![dict exists $start_cells [$instance getName]] } {
    incr added
    set box [$instance getBBox]
    puts $buffers [format "%s %s %.3f %.3f" [$instance getName] [[$instance getMaster] getName] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
}
close $buffers
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
utl::info FLW 990 "$added buffers added, $unrouted nets left for detailed routing"
write_db $results/5_1_grt.odb
file copy -force constraints/bonny_jta.flow.sdc $results/5_1_grt.sdc
