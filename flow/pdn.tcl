# ----------------------------------------------------------------------
# pdn.tcl
# Power grid from M1 rails to the M9 supply pins
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and lower straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# Mesh, with the block's supply pins on M9. Both M8 straps of a pitch sit
# in the 4.73 um gap between M6 pairs, where the stacked vias from M5 find
# room on M6 (offsets give the first strap's centre, and VSS comes first).
# Straps this wide must stand 1 um apart (M8.S.8).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4  -offset 2.105
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 run the same way, so the mesh is reached from M5 at its M8
# crossings. Stock via arrays up here break the cut spacing of V6 to V8,
# so the cuts are pitched explicitly. A full array under a 1.6 um M8 strap
# leaves M6 landing pads 1.5 um tall, over M6's 0.64 um width limit, so
# each stack holds at most five rows (0.51 um).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------

# M5 straps across the macros' M4 supply pins, with their own stacks up to
# every M8 strap that crosses them. Fed only through M6 from the stacks in
# its channel, an LTF macro dropped 49.8 mV (run input-hold), of which
# 20 mV fell in those few stacks and 28 mV on the channel's one M5 strap and
# the M6 straps across the macro. The core M6 straps now stop at the halo,
# since the macro grid holds M5 to M8.
define_pdn_grid -name macros -macro -voltage_domains CORE \
  -cells {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe  -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 5
