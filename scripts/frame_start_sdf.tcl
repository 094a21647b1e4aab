# ----------------------------------------------------------------------
# frame_start_sdf.tcl
# Netlist and SDF of the routed database at one corner
# ----------------------------------------------------------------------

set corner   $::env(FRAME_CORNER)
set database $::env(FRAME_DB)
set spef     $::env(FRAME_SPEF)
set out      $::env(FRAME_OUT)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# The flow's threshold voltages at this corner. The macros have one
# typical view, which serves every corner.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# ----------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------

read_db $database
read_sdc constraints/bonny_jta.func.sdc
set_propagated_clock [all_clocks]

# A database without routing is timed on placement estimates, which the
# log states, so that the sweep can be tried before the routed run exists
if { $spef eq "none" } {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics estimated from placement, no SPEF"
} else {
  read_spef $spef
}

# Icarus reads a hierarchy divider in an SDF instance name as a level of
# hierarchy even where it is escaped, so the flat netlist's instances are
# renamed to plain names before both files are written.
# The old names are kept in instances.txt for checks that find a cell.
set count 0
set names [open $out/instances.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  $inst rename "u[incr count]"
  puts $names "u$count $name"
}
close $names

write_sdf -divider . -digits 2 -no_timestamp $out/bonny_jta_$corner.sdf

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

# Taps, fillers and decaps have no signal pins and no simulation model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/bonny_jta_$corner.v
puts "netlist and SDF written for $corner"
