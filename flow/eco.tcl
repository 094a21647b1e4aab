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
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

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
# at FF while setup at SS misses (run closure-2). The last cell of a chain
# is taken out while the input misses its setup margin in any scene and its
# hold after the removal keeps the margin in every scene. A cell's FF delay
# is counted at 40 ps.
set trim_step   40.0
set trim_setup  $::env(ECO_SETUP_MARGIN)
set trim_hold   $::env(ECO_HOLD_MARGIN)
set trim_chains {}
foreach instance [$block getInsts] {
  if { [regexp {^(input_hold_[0-9]+)_([0-9]+)$} [$instance getName] -> chain index] } {
    dict lappend trim_chains $chain $index
  }
}
set trimmed 0
dict for {chain indices} $trim_chains {
  set indices [lsort -integer $indices]
  while { [llength $indices] > 1 } {
    set first [$block findInst ${chain}_0]
    set last  [$block findInst ${chain}_[lindex $indices end]]
    set input_pin [get_pins ${chain}_0/A]
    set setup [get_property $input_pin slack_max]
    set hold  [get_property $input_pin slack_min]
    if { $setup >= $trim_setup || $hold - $trim_step < $trim_hold } {
      break
    }
    set upstream [[[$block findInst ${chain}_[lindex $indices end-1]] findITerm Y] getNet]
    set output   [[$last findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $upstream
    }
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    set indices [lrange $indices 0 end-1]
    incr trimmed
  }
}
utl::info FLW 964 "$trimmed input delay cells taken out"
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
# Setup first, with a margin for the change that routing the touched
# nets again brings (run closure-1: func SS went from -5.8 to -10.5 ps
# across an ECO that repaired hold only)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_buffer_percent 1 -verbose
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
