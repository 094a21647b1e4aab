# ----------------------------------------------------------------------
# eco_setup.tcl
# Libraries, extraction and scenes of the ECO-1 stages
# ----------------------------------------------------------------------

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
  lappend macro_libraries $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
foreach process {SS TT FF} {
  foreach file [corner_libraries $process] {
    read_liberty $file
  }
}
foreach file $macro_libraries {
  read_liberty $file
}

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------

# Cut resistances in ohm, the platform's per-via figures, as in the
# closure ECO stage
proc extract_routed {spef} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

# ----------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------

# Both modes at SS, TT and FF. The SDC and layer files are read at the
# top level, as the flow reads them.
proc define_scenes {args} {
  uplevel #0 {
    read_sdc -mode func  constraints/bonny_jta.func.sdc
    read_sdc -mode shift constraints/bonny_jta.shift.sdc
  }
  set ::scenes {}
  foreach mode {func shift} {
    foreach process {SS TT FF} {
      define_scene ${mode}_$process -mode $mode -liberty [concat [corner_libraries $process] $::macro_libraries] \
        {*}$args
      lappend ::scenes ${mode}_$process
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  uplevel #0 [list source $::env(LAYER_PARASITICS_FILE)]
}

# Worst slack of each scene as FLW-0971 lines, through a scratch report
proc report_scenes {title report} {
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
