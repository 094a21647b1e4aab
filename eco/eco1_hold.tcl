# ----------------------------------------------------------------------
# eco1_hold.tcl
# Hold repair on the routed ECO-1 database
# ----------------------------------------------------------------------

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
write_spef $results/eco1_hold_start.spef
read_spef -name routed $results/eco1_hold_start.spef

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
  set report $::env(RESULTS_DIR)/eco1_hold_check.txt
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
}
report_scenes before

# ----------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------

# Routing every net again moved the clock arrivals of release 1.0, and
# five SRAM and register inputs of u_precomp missed hold at FF by up to
# 8.8 ps (run eco1-route-6). Hold repair only adds delay buffers, and
# legalisation moves them alone, so every present cell keeps its place
# and size (dont_touch cells would take no buffer on their pins). Only
# the nets that get a buffer are routed again.
set start_cells [dict create]
foreach instance [$block getInsts] {
  dict set start_cells [$instance getName] 1
}
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

global_route -start_incremental
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}]
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose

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
global_route -end_incremental
report_scenes after

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

# The wires of the nets whose pins changed are taken out, and the flow's
# detailed-route step routes them in a session of its own
set added 0
foreach instance [$block getInsts] {
  if { ![dict exists $start_cells [$instance getName]] } {
    incr added
  }
}
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net] } {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr unrouted
  }
}
utl::info FLW 990 "$added hold buffers added, $unrouted nets left for detailed routing"
write_db $results/5_1_grt.odb
file copy -force constraints/bonny_jta.flow.sdc $results/5_1_grt.sdc
