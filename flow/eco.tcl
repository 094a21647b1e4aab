# ----------------------------------------------------------------------
# eco.tcl
# Setup, hold and slew repair on the routed block, both modes
# ----------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS_DIR)
set work     $::env(FLOW_WORK)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# The flow's threshold voltages at each corner. The macros have one
# typical view, which serves every corner.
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

read_db $work/routed.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------
# Parasitics of the routed block
# ----------------------------------------------------------------------

# Cut resistances in ohm, the platform's per-via figures, so that the
# extraction counts the vias as sign-off does
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $work/eco_start.spef
read_spef -name routed $work/eco_start.spef

# ----------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------

# Six scenes, so that every repair sees both modes at all three corners.
# The flow's own repair saw one SDC with the test controls free.
read_sdc -mode func  constraints/bonny_jta.func.sdc
read_sdc -mode shift constraints/bonny_jta.shift.sdc
set scenes {}
foreach mode {func shift} {
  foreach process {SS TT FF} {
    define_scene ${mode}_$process -mode $mode -liberty [concat [corner_libraries $process] $macro_libraries] \
      -spef routed
    lappend scenes ${mode}_$process
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}
source $::env(LAYER_PARASITICS_FILE)

proc report_scenes {title} {
  foreach scene $::scenes {
    foreach delay {min max} {
      report_checks -scenes $scene -path_delay $delay -format end -group_path_count 1 -endpoint_path_count 1 \
        -digits 1 > $::env(FLOW_WORK)/eco_check.txt
      set worst ""
      set file [open $::env(FLOW_WORK)/eco_check.txt]
      foreach line [split [read $file] "\n"] {
        if { [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack] } {
          if { $worst eq "" || $slack < $worst } {
            set worst $slack
          }
        }
      }
      close $file
      utl::info FLW 960 [format "%-6s %-9s %-3s worst slack %s ps" $title $scene $delay $worst]
    }
  }
}
report_scenes before

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# The flow's cell list, with the HB delay cells freed for hold
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}]

set before {}
foreach instance [$block getInsts] {
  dict set before [$instance getName] [list [[$instance getMaster] getName] [$instance getLocation]]
}

# The routing layers come with the database from the floorplan
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------
# Input delay chains
# ----------------------------------------------------------------------

# The clock tree stage sizes each input's chain of HB4 delay cells from
# placement estimates at 28 ps a cell. In place a cell takes about 33 ps at
# FF and 66 at SS, so routed inputs end with 70 to 135 ps of hold to spare
# at FF while setup at SS misses (run closure-2). Each chain is cut here to
# its input's hold need: a cell is taken out while the input's setup
# slack in the worst scene is below ECO_TRIM_SETUP and its hold slack in the
# worst scene, less one cell, stays at ECO_TRIM_HOLD or more. A cell's FF
# delay is counted at 30 ps, above the 27.2 to 28.7 ps that the routed
# chain cells of run closure-6 took at FF. The two bounds cover the change
# that routing every net again brings after this stage: in run closure-6
# the worst setup path moved by 31.9 ps at SS (and about half that at FF)
# between this stage's view and sign-off, and only inputs whose setup slack
# was below 10 ps were cut, so tx_data[90] ended at -15.5 ps at SS with
# 115.8 ps of hold to spare at FF.
#
# The cell taken out is the one before the last, so that the last cell,
# placed by its loads, still drives them. Taking out the last cell left an
# HB4xp67 driving an input's loads with up to 350 ps of slew in run
# closure-7, which this stage did not see, since the loads moved onto a net
# whose extracted parasitics did not hold them.
set trim_step   30.0
set trim_setup  $::env(ECO_TRIM_SETUP)
set trim_hold   $::env(ECO_TRIM_HOLD)
set trim_chains {}
foreach instance [$block getInsts] {
  if { [regexp {^(input_hold_[0-9]+)_([0-9]+)$} [$instance getName] -> chain index] } {
    dict lappend trim_chains $chain $index
  }
}
set trimmed 0
dict for {chain indices} $trim_chains {
  set indices [lsort -integer $indices]
  while { [llength $indices] > 2 } {
    set input_pin [get_pins ${chain}_0/A]
    set setup [get_property $input_pin slack_max]
    set hold  [get_property $input_pin slack_min]
    if { $setup >= $trim_setup || $hold - $trim_step < $trim_hold } {
      break
    }
    set cell     [$block findInst ${chain}_[lindex $indices end-1]]
    set last     [$block findInst ${chain}_[lindex $indices end]]
    set upstream [[$cell findITerm A] getNet]
    set output   [[$cell findITerm Y] getNet]
    set sink     [$last findITerm A]
    if { [llength [$output getITerms]] != 2 || [$sink getNet] ne $output } {
      break
    }
    $sink disconnect
    $sink connect $upstream
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    set indices [lreplace $indices end-1 end-1]
    incr trimmed
  }
}
utl::info FLW 964 "$trimmed input delay cells taken out"

# ----------------------------------------------------------------------
# clk_core skew
# ----------------------------------------------------------------------

# The macro clock gates (ICGx3 with one or two 25 fF macro clock pins)
# take about 57 ps at SS, so the macro pins arrived last and held the
# skew at 80.9 ps against 80 (run closure-4). Clock cells at the ends of
# the arrival range are resized here, each to the first master that
# brings its sinks inside the limit less a guard, judged on the routed
# parasitics. Hold and setup repair follow, since the sinks move by a few
# ps.

# The sinks of the clk_core tree, each with the clock cells above it
set skew_root [get_cells u_clock_mux_core/u_mux]
set skew_registers [dict create]
foreach cell [all_registers -cells] {
  dict set skew_registers [get_full_name $cell] 1
}
set skew_queue {}
foreach pin [get_pins -of_objects $skew_root -filter "direction == output"] {
  lappend skew_queue [list $pin {}]
}
set skew_seen  [dict create]
set skew_sinks {}
set skew_below [dict create]
while { [llength $skew_queue] > 0 } {
  set skew_queue [lassign $skew_queue entry]
  lassign $entry driver above
  set net [get_nets -quiet -of_objects $driver]
  if { $net eq "" || [dict exists $skew_seen [get_full_name $net]] } {
    continue
  }
  dict set skew_seen [get_full_name $net] 1
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set name [get_full_name $cell]
    set macro [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
    set clock_pin 0
    if { $macro } {
      set port [get_lib_pins -quiet */[get_property $cell ref_name]/[get_property $load lib_pin_name]]
      set clock_pin [expr {$port ne "" && [get_property [lindex $port 0] is_clock]}]
    }
    if { [get_property $load is_register_clock] || $clock_pin } {
      lappend skew_sinks $load
      foreach upper $above {
        dict lappend skew_below $upper $load
      }
    } elseif { ![dict exists $skew_registers $name] && !$macro } {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend skew_queue [list $output [concat $above [list $name]]]
      }
    }
  }
}

proc skew_span { sinks } {
  set low  1e9
  set high -1e9
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    set low  [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

# Tries each master on the cell and keeps the first whose sinks end within
# low and high, else the one that comes closest, else the cell's own
proc skew_cell { name masters low high } {
  set cell   [get_cells $name]
  set sinks  [dict get $::skew_below $name]
  set own    [get_property $cell ref_name]
  lassign [skew_span $sinks] best_low best_high
  set best_miss [expr {max(0, $low - $best_low) + max(0, $best_high - $high)}]
  set best $own
  foreach master $masters {
    replace_cell $cell $master
    lassign [skew_span $sinks] early late
    set miss [expr {max(0, $low - $early) + max(0, $late - $high)}]
    if { $miss < $best_miss - 0.05 } {
      set best $master
      set best_miss $miss
    }
    if { $miss == 0 } {
      break
    }
  }
  replace_cell $cell $best
  if { $best ne $own } {
    lassign [skew_span $sinks] early late
    utl::info FLW 965 [format "%s %s -> %s, sinks %.1f to %.1f ps" $name $own $best $early $late]
    incr ::skew_changes
  }
}

set skew_limit [expr {$::env(ECO_SKEW_LIMIT) - $::env(ECO_SKEW_GUARD)}]
set skew_faster {
  ICGx3_ASAP7_75t_SL   {ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx5p33DC_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
  ICGx5_ASAP7_75t_SL   {ICGx5p33DC_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
  BUFx8_ASAP7_75t_SL   {BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
  BUFx12f_ASAP7_75t_SL {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
}
set skew_slower {
  BUFx24_ASAP7_75t_SL {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL}
  ICGx5_ASAP7_75t_SL  {ICGx4_ASAP7_75t_SL ICGx3_ASAP7_75t_SL}
  BUFx8_ASAP7_75t_SL  {BUFx6f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
}
set skew_changes 0
lassign [skew_span $skew_sinks] skew_early skew_late
utl::info FLW 966 [format "clk_core sinks %d, %.1f to %.1f ps, skew %.1f ps" \
                     [llength $skew_sinks] $skew_early $skew_late [expr {$skew_late - $skew_early}]]

# The cells that drive sinks, latest first, are made faster down to the
# earliest sink plus the limit, then the cells over the earliest sinks,
# taps before leaves, slower up to the latest less the limit
set skew_leaves {}
foreach pin $skew_sinks {
  set driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
  if { $driver ni $skew_leaves } {
    lappend skew_leaves $driver
  }
}
if { $skew_late - $skew_early > $skew_limit } {
  set high [expr {$skew_early + $skew_limit}]
  foreach name $skew_leaves {
    set own [get_property [get_cells $name] ref_name]
    lassign [skew_span [dict get $skew_below $name]] early late
    if { $late > $high && [dict exists $skew_faster $own] } {
      skew_cell $name [dict get $skew_faster $own] $skew_early $high
    }
  }
  lassign [skew_span $skew_sinks] skew_early skew_late
  set low [expr {$skew_late - $skew_limit}]
  set skew_taps [lsearch -all -inline -regexp [dict keys $skew_below] {^clock_tap_[0-9]+_[0-9]+$}]
  foreach name [concat $skew_taps $skew_leaves] {
    set own [get_property [get_cells $name] ref_name]
    lassign [skew_span [dict get $skew_below $name]] early late
    if { $early < $low && [dict exists $skew_slower $own] } {
      skew_cell $name [dict get $skew_slower $own] $low $skew_late
    }
  }
}
lassign [skew_span $skew_sinks] skew_early skew_late
utl::info FLW 967 [format "%d clock cells resized, clk_core sinks %.1f to %.1f ps, skew %.1f ps" \
                     $skew_changes $skew_early $skew_late [expr {$skew_late - $skew_early}]]

repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
# Setup first, with a margin for the change that routing the touched
# nets again brings (run closure-1: func SS went from -5.8 to -10.5 ps
# across an ECO that repaired hold only)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_buffer_percent 1 -verbose
# The HB delay cells are freed for hold repair only. Freed for the slew
# repair too, they served as wire buffers there (HB1xp67, 103 ps at SS on
# u_peer_tracker/wire17396 in run closure-8), timed by this stage without
# wires, since it estimates no parasitics for the nets that it changes.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 2 -verbose

# Only new and resized cells move in legalisation
set changed {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$instance getMaster] getName] } {
    if { [$instance getPlacementStatus] eq "PLACED" } {
      $instance setPlacementStatus LOCKED
    }
  } else {
    lappend changed $instance
  }
}
detailed_placement
foreach instance [$block getInsts] {
  if { [$instance getPlacementStatus] eq "LOCKED" } {
    $instance setPlacementStatus PLACED
  }
}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$instance getLocation] } {
    lappend changed $instance
  }
}
utl::info FLW 961 "[llength $changed] cells added, resized or moved"

# Every signal net is routed again, by the flow's own detailed-route
# step in a session of its own, from a database in the state that global
# routing leaves. Routing them in this session left the router's patches
# out of the database: sign-off then found 42,538 routing markers
# (Min_Area, Corner_Spacing) and 31,234 V1.M2.EN.2 markers on the result
# of run closure-3, while the router had counted none.
global_route -end_incremental
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
utl::info FLW 962 "$unrouted nets left for detailed routing"
write_db $results/5_1_grt.odb
