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

set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS_DIR)
set routed   $::env(ECO1_ROUTED)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# The flow's threshold voltages at each corner, as in the closure ECO
# stage. The macros have one typical view, which serves every corner.
proc corner_libraries {process} {
  set files {}
  foreach vt {LVT SLVT} {
    foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                       OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                       SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
      lappend files $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$name
    }
  }
  return $files
}

set macro_libraries {}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  lappend macro_libraries $platform/lib/NLDM/$macro.lib
}
foreach process {SS TT FF} {
  foreach file [corner_libraries $process] {
    read_liberty $file
  }
}
foreach file $macro_libraries {
  read_liberty $file
}

read_db $routed/5_route.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
remove_fillers

# ----------------------------------------------------------------------
# Parasitics of the routed block
# ----------------------------------------------------------------------

# Cut resistances in ohm, the platform's per-via figures, as in the
# closure ECO stage
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/eco1_fix_start.spef

read_sdc -mode func  constraints/bonny_jta.func.sdc
read_sdc -mode shift constraints/bonny_jta.shift.sdc
set scenes {}
foreach mode {func shift} {
  foreach process {SS TT FF} {
    define_scene ${mode}_$process -mode $mode -liberty [concat [corner_libraries $process] $macro_libraries]
    lappend scenes ${mode}_$process
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}
source $::env(LAYER_PARASITICS_FILE)

# Worst slack of each scene and the slew and capacitance misses, as
# FLW-0971 and FLW-0992 lines
proc report_scenes {title} {
  set report $::env(RESULTS_DIR)/eco1_fix_check.txt
  foreach scene $::scenes {
    foreach delay {min max} {
      report_checks -scenes $scene -path_delay $delay -format end -group_path_count 1 -endpoint_path_count 1 \
        -digits 1 > $report
      set worst ""
      set file [open $report]
      foreach line [split [read $file] "\n"] {
        if { [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack] } {
          if { $worst eq "" || $slack < $worst } {
            set worst $slack
          }
        }
      }
      close $file
      if { $worst eq "" } {
        utl::error FLW 984 "no slack read for $scene $delay"
      }
      utl::info FLW 971 [format "%-6s %-9s %-3s worst slack %s ps" $title $scene $delay $worst]
    }
  }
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
report_scenes before

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Only buffers are added: no start cell is sized, swapped or removed, so
# that every start cell keeps its place and master. The HB delay cells
# are freed for the hold repair only, as in the closure ECO stage.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}]
repair_design -slew_margin $::env(ECO1_FIX_SLEW_MARGIN) -cap_margin $::env(ECO1_FIX_CAP_MARGIN) -verbose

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
report_scenes after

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
