# ----------------------------------------------------------------------
# handoff_check_lef.tcl
# Abstract LEF held to the netlist and the floorplan
# ----------------------------------------------------------------------

source scripts/handoff_common.tcl

set lef     [required_file [required_env HANDOFF_LEF]]
set netlist [required_file [required_env HANDOFF_NETLIST]]

# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------

read_lef [required_file [required_env FLOW_HOME]/platforms/asap7/lef/asap7_tech_1x_201209.lef]
if { [catch {read_lef -library $lef} message] } {
  verdict lef_read 0 "$lef: $message"
  exit 1
}
set master [[ord::get_db] findMaster bonny_jta]
if { $master eq "NULL" } {
  verdict lef_read 0 "no macro bonny_jta in $lef"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The outline as the flow sets it
set config [open flow/config.mk]
regexp -line {^export\s+DIE_AREA\s*=\s*(.*)$} [read $config] -> die_area
close $config
lassign $die_area die_x0 die_y0 die_x1 die_y1
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
verdict lef_read [expr {[$master getType] eq "BLOCK" && abs($width - ($die_x1 - $die_x0)) < 1e-3
                        && abs($height - ($die_y1 - $die_y0)) < 1e-3}] \
  [format "%s, class %s, %.3f x %.3f um" [$master getName] [$master getType] $width $height]

# ----------------------------------------------------------------------
# Pins against the netlist
# ----------------------------------------------------------------------

set expected [port_bits [netlist_ports $netlist]]
set pins [dict create]
set supplies [dict create]
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    dict set supplies [$mterm getName] $mterm
  } else {
    dict set pins [$mterm getName] $mterm
  }
}
set mismatched {}
foreach {name direction} $expected {
  if { ![dict exists $pins $name] } {
    lappend mismatched "$name missing"
  } elseif { [string tolower [[dict get $pins $name] getIoType]] ne $direction } {
    lappend mismatched "$name [[dict get $pins $name] getIoType]"
  }
}
foreach name [dict keys $pins] {
  if { ![dict exists $expected $name] } {
    lappend mismatched "$name extra"
  }
}
verdict pins [expr {[llength $mismatched] == 0}] \
  "[dict size $pins] signal pins for [dict size $expected] netlist ports, [llength $mismatched] mismatched [lrange $mismatched 0 4]"

# ----------------------------------------------------------------------
# Pin edges and layers
# ----------------------------------------------------------------------

proc pin_boxes { mterm } {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
    }
  }
  return $boxes
}

proc box_edge { box } {
  global master
  if { [$box yMax] == [$master getHeight] } { return N }
  if { [$box yMin] == 0 } { return S }
  if { [$box xMax] == [$master getWidth] } { return E }
  if { [$box xMin] == 0 } { return W }
  return inside
}

# Group, edge and port patterns, as flow/pins.tcl places them. North and
# south pins are on M5, east pins on M4.
set groups {
  tone     N {tone_*}
  transmit N {tx_*}
  dac      E {dac_* clk_tx rst_tx_n}
  apb      S {psel penable pwrite paddr* pwdata* prdata* pready pslverr pclk presetn}
  scan     S {scan_*}
  core     S {clk_core rst_core_n}
}
set edge_layers {N M5 S M5 E M4}
set misplaced {}
set placed 0
dict for {name mterm} $pins {
  set edge ""
  foreach {group group_edge patterns} $groups {
    foreach pattern $patterns {
      if { $edge eq "" && [string match $pattern $name] } {
        set edge $group_edge
      }
    }
  }
  set boxes [pin_boxes $mterm]
  if { $edge eq "" || [llength $boxes] == 0 } {
    lappend misplaced "$name (no group or no shape)"
    continue
  }
  set ok 1
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if { [box_edge $box] ne $edge || $layer ne [dict get $edge_layers $edge] } {
      lappend misplaced "$name ([box_edge $box] on $layer, expected $edge)"
      set ok 0
    }
  }
  incr placed $ok
}
verdict pin_edges [expr {[llength $misplaced] == 0 && $placed == [dict size $pins]}] \
  "$placed pins on their edge and layer, [llength $misplaced] off [lrange $misplaced 0 4]"

# ----------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------

set supply_faults {}
foreach {name type} {VDD POWER VSS GROUND} {
  if { ![dict exists $supplies $name] } {
    lappend supply_faults "$name missing"
    continue
  }
  set mterm [dict get $supplies $name]
  set boxes [pin_boxes $mterm]
  if { [$mterm getSigType] ne $type || [llength $boxes] == 0 } {
    lappend supply_faults "$name [$mterm getSigType] with [llength $boxes] shapes"
  }
  foreach box $boxes {
    if { [[$box getTechLayer] getName] ne "M9" } {
      lappend supply_faults "$name on [[$box getTechLayer] getName]"
    }
  }
}
set straps [expr {[dict exists $supplies VDD] ? [llength [pin_boxes [dict get $supplies VDD]]] : 0}]
verdict supply_pins [expr {[llength $supply_faults] == 0 && [dict size $supplies] == 2}] \
  "VDD and VSS on M9, $straps VDD straps [lrange $supply_faults 0 4]"

# ----------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------

# Every layer that the block routes on is closed to the top, except for
# the way into each signal pin on its own layer
set pin_rects {}
dict for {name mterm} $pins {
  foreach box [pin_boxes $mterm] {
    lappend pin_rects [list $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set obstructed [dict create]
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if { ![dict exists $obstructed $layer] } {
    dict set obstructed $layer 0.0
  }
  dict set obstructed $layer [expr {[dict get $obstructed $layer] + [$box getDX] * double([$box getDY])}]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach rect $pin_rects {
    lassign $rect name pin_layer px0 py0 px1 py1
    if { $pin_layer eq $layer && $px0 < $x1 && $x0 < $px1 && $py0 < $y1 && $y0 < $py1 } {
      lappend covered $name
    }
  }
}
set covered [lsort -unique $covered]
verdict pin_access [expr {[llength $covered] == 0}] \
  "[llength $covered] signal pins under an obstruction on their layer [lrange $covered 0 4]"

set open_layers {}
set block_area [expr {[$master getWidth] * double([$master getHeight])}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  if { ![dict exists $obstructed $layer] || [dict get $obstructed $layer] < 0.99 * $block_area } {
    lappend open_layers $layer
  }
}
verdict obstructions [expr {[llength $open_layers] == 0}] \
  "M1 to M8 obstructed over 99% of the block or more, open: $open_layers"

puts "END failures $failures"
exit [expr {$failures > 0}]
