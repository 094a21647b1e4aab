# ----------------------------------------------------------------------
# ir_old_grid.tcl
# Grid of run input-hold, macros fed through M6
# ----------------------------------------------------------------------

# Old grid out
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# Core grid with M8 at 10.8 um
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe  -grid core -layer M8 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.749
add_pdn_stripe  -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid joined to M6 only
define_pdn_grid -name macros -macro -voltage_domains CORE \
  -cells {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe  -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
