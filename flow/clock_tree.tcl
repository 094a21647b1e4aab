# ----------------------------------------------------------------------
# clock_tree.tcl
# clk_core feeds, quadrant taps and leaves ahead of CTS
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc clock_net_of {instance_name pin_name} {
  set block [ord::get_db_block]
  return [[[$block findInst $instance_name] findITerm $pin_name] getNet]
}

proc add_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 930 "Clock buffer cell $master_name not found"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_Y]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  return $output
}

# Halves a list of {iterm x y} along x or y at the median
proc split_sinks {sinks axis} {
  set index [expr {$axis eq "x" ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Mean of a list of {x y} points
proc points_centre {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

proc sinks_centre {sinks} {
  return [points_centre [lmap sink $sinks {lrange $sink 1 2}]]
}

proc sink_at {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spans {sinks} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

proc wider_axis {sinks} {
  lassign [spans $sinks] x_span y_span
  return [expr {$x_span >= $y_span ? "x" : "y"}]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc move_sinks {sinks net} {
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# Leaf buffers of at most 24 sinks within 30 um, split at the median
# along the wider side, each at the centre of its sinks. The spread bound
# keeps the leaves short where registers are sparse, as in the channels
# between the LTF macros. Registers behind a bank clock gate get leaves of
# their own, and each such leaf is a copy of their gate.
proc add_leaves {tap_net sinks master} {
  set tags [lsort -unique [lmap sink $sinks {lindex $sink 3}]]
  if { [llength $tags] > 1 } {
    set count 0
    foreach tag $tags {
      incr count [add_leaves $tap_net [lsearch -all -inline -exact -index 3 $sinks $tag] $master]
    }
    return $count
  }
  set spread [tcl::mathfunc::max {*}[spans $sinks]]
  set limit [expr {30 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if { [llength $sinks] > 24 || ([llength $sinks] > 1 && $spread > $limit) } {
    set count 0
    foreach half [split_sinks $sinks [wider_axis $sinks]] {
      incr count [add_leaves $tap_net $half $master]
    }
    return $count
  }
  set index [llength [$tap_net getITerms]]
  regsub {_Y$} [$tap_net getName] {} tap_name
  set point [sinks_centre $sinks]
  set gate [lindex $sinks 0 3]
  if { $gate eq "" } {
    move_sinks $sinks [add_buffer ${tap_name}_leaf_$index $master {*}$point $tap_net]
  } else {
    move_sinks $sinks [add_gate_copy $gate ${tap_name}_gate_$index $point $tap_net]
  }
  return 1
}

# A copy of a bank clock gate as a leaf. The gate's own instance serves
# as its first copy.
proc add_gate_copy {gate_name name point clock_net} {
  set block [ord::get_db_block]
  set gate  [$block findInst $gate_name]
  set master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
  if { ![dict exists $::gate_copies $gate_name] } {
    set copy $gate
    $copy swapMaster $master
    [$copy findITerm CLK] disconnect
    [$copy findITerm GCLK] disconnect
  } else {
    set copy [odb::dbInst_create $block $master $name]
    [$copy findITerm ENA] connect [$block findNet [dict get $::gate_enables $gate_name]]
    [$copy findITerm SE] connect [$block findNet [dict get $::gate_tests $gate_name]]
  }
  dict incr ::gate_copies $gate_name
  set output [odb::dbNet_create $block ${name}_Y]
  $output setSigType CLOCK
  [$copy findITerm GCLK] connect $output
  [$copy findITerm CLK] connect $clock_net
  $copy setLocation {*}$point
  $copy setPlacementStatus PLACED
  $copy setSourceType TIMING
  return $output
}

# A feed from the root to a point, with a repeater at least every
# feed_step um on the straight line between them. Returns the net at the
# point.
proc add_feed {name master root_net from to} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {$::feed_step * $dbu}]
  set count [expr {max(1, int(ceil(double([distance $from $to]) / $step)))}]
  set net $root_net
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set x [expr {round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}]
    set y [expr {round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]
    set net [add_buffer ${name}_$index $master $x $y $net]
    lappend ::ndr_nets $net
  }
  return $net
}

# ----------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------

# Macro clock pins are taken off the trees here and hung after CTS on the
# leaf nets of the registers that drive their inputs (flow/cts_repair.tcl),
# so that the builder does not put the macros on a tree of their own. A
# macro behind its own clock gate keeps the gate, and the gate's clock pin
# is taken off instead.
proc gate_driving {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set ::macro_clock_pins {}
set macro_gates {}
set gate_roots  {}
foreach instance [$block getInsts] {
  if { ![[$instance getMaster] isBlock] } {
    continue
  }
  foreach iterm [$instance getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { $pin ni {clk wclk rclk} || [$iterm getNet] eq "NULL" } {
      continue
    }
    set gate [gate_driving [$iterm getNet]]
    if { $gate ne "NULL" } {
      # A two-port macro's one gate drives both of its clock pins
      if { $gate ni $macro_gates } {
        set gate_clock [$gate findITerm CLK]
        dict set gate_roots [$gate getName] [[$gate_clock getNet] getName]
        lappend macro_gates $gate
        $gate_clock disconnect
      }
      lappend ::macro_clock_pins [list [$instance getName] $pin [dict get $gate_roots [$gate getName]] [$gate getName]]
    } else {
      lappend ::macro_clock_pins [list [$instance getName] $pin [[$iterm getNet] getName] ""]
      $iterm disconnect
    }
  }
}
utl::info FLW 931 "[llength $::macro_clock_pins] macro clock pins taken off before CTS, [llength $macro_gates] behind own gates"

# ----------------------------------------------------------------------
# Root mux at the clk_core pin
# ----------------------------------------------------------------------

# The mux drives the feed buffers beside it, so it is sized up from the
# AO22x1 that synthesis keeps
set pin_box  [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x   [expr {max([$pin_box xMin], [$core xMin])}]
set root_y   [$core yMin]
set root_mux [$block findInst u_clock_mux_core/u_mux]
set root_inv [$block findInst u_clock_mux_core/u_inv]
$root_mux swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
$root_mux setLocation $root_x $root_y
$root_mux setPlacementStatus PLACED
$root_inv setLocation [expr {$root_x + round(1.0 * $dbu)}] $root_y
$root_inv setPlacementStatus PLACED
set core_clock [[$root_mux findITerm Y] getNet]
set root_point [list [expr {$root_x + round(2.0 * $dbu)}] $root_y]

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------

# The N band holds the tone and transmit port registers, which share one
# spine so that they stay close to the tree's mean arrival. Registers
# behind a bank clock gate are placed in the tree like the others, tagged
# with their gate, so that each gate is copied into their leaves.
set gates {}
foreach instance [$block getInsts] {
  if { [string match ICG* [[$instance getMaster] getName]] && $instance ni $macro_gates } {
    lappend gates $instance
  }
}
set ::gate_copies {}
set ::gate_enables {}
set ::gate_tests {}
set gated_nets {}
set core_sinks {}
foreach iterm [$core_clock getITerms] {
  if { [$iterm isInputSignal] && [$iterm getInst] ni $gates } {
    lappend core_sinks [concat [sink_at $iterm] [list ""]]
  }
}
foreach gate $gates {
  if { [[$gate findITerm CLK] getNet] ne $core_clock } {
    utl::error FLW 936 "[$gate getName] is not clocked by clk_core's root"
  }
  dict set ::gate_enables [$gate getName] [[[$gate findITerm ENA] getNet] getName]
  dict set ::gate_tests [$gate getName] [[[$gate findITerm SE] getNet] getName]
  dict set gated_nets [$gate getName] [[$gate findITerm GCLK] getNet]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend core_sinks [concat [sink_at $iterm] [list [$gate getName]]]
    }
  }
}

set band_bottom [expr {[$core yMax] - round(12.0 * $dbu)}]
set band_sinks  {}
set grid_sinks  {}
foreach sink $core_sinks {
  if { [lindex $sink 2] >= $band_bottom } {
    lappend band_sinks $sink
  } else {
    lappend grid_sinks $sink
  }
}
utl::info FLW 932 "clk_core: [llength $grid_sinks] sinks on the taps, [llength $band_sinks] on the N-band spine, [llength $gates] bank clock gates"

# Five halvings, x first across the wider side, give 32 groups of equal
# count. Each quadrant is the union of eight groups, so that a tap drives
# about 15 leaves.
set quadrants {}
foreach west_east [split_sinks $grid_sinks x] {
  foreach south_north [split_sinks $west_east y] {
    set groups {}
    foreach half [split_sinks $south_north x] {
      foreach quarter [split_sinks $half y] {
        lappend groups {*}[split_sinks $quarter [wider_axis $quarter]]
      }
    }
    lappend quadrants $groups
  }
}

# ----------------------------------------------------------------------
# Feeds
# ----------------------------------------------------------------------

# Each quadrant and the spine get a feed of their own from the root, on
# the shortest route, instead of one trunk to the centre of the sinks.
# The far quadrants no longer pass the centre, and no buffer drives more
# than one long wire. Repeaters stand at most feed_step um apart.
set ::feed_step 160
set ::ndr_nets  {}
set feed_master BUFx24_ASAP7_75t_SL
set tap_master  BUFx24_ASAP7_75t_SL
set leaf_master BUFx8_ASAP7_75t_SL
set leaf_count  0

set quadrant_nets   {}
set quadrant_points {}
set quadrant_index  0
foreach groups $quadrants {
  set tap_points [lmap group $groups {sinks_centre $group}]
  set quadrant_point [points_centre $tap_points]
  set feed_net [add_feed clock_feed_$quadrant_index $feed_master $core_clock $root_point $quadrant_point]
  set quadrant_net [add_buffer clock_htree_$quadrant_index $tap_master {*}$quadrant_point $feed_net]
  lappend ::ndr_nets $quadrant_net
  lappend quadrant_nets $quadrant_net
  lappend quadrant_points $quadrant_point
  set tap_index 0
  foreach group $groups point $tap_points {
    set tap_net [add_buffer clock_tap_${quadrant_index}_$tap_index $tap_master {*}$point $quadrant_net]
    incr leaf_count [add_leaves $tap_net $group $leaf_master]
    incr tap_index
  }
  incr quadrant_index
}

# ----------------------------------------------------------------------
# N-band spine
# ----------------------------------------------------------------------

set spine_point [sinks_centre $band_sinks]
set spine_feed  [add_feed clock_spine_feed $feed_master $core_clock $root_point $spine_point]
set spine_net   [add_buffer clock_spine $tap_master {*}$spine_point $spine_feed]
incr leaf_count [add_leaves $spine_net $band_sinks $leaf_master]

# ----------------------------------------------------------------------
# Feed balance
# ----------------------------------------------------------------------

# The quadrants near the pin are reached through fewer repeaters than the
# far ones. Buffers ahead of an early quadrant buffer bring its arrival at
# SS to within pad_step of the latest, which keeps the skew at the
# registers to the spread inside the quadrants.
set pad_step 30.0
# Every clock is propagated for the estimate, because the placement
# estimate leaves out the wires of a net that any ideal clock reaches
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
proc core_arrival {pin_name} {
  set arrival 0.0
  set paths [[lindex [[get_pins $pin_name] vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {clk_core \^} [$path tag]] } {
      set arrival [expr {max($arrival, [sta::time_sta_ui [$path arrival]])}]
    }
  }
  $paths finish
  return $arrival
}

set arrivals {}
foreach index {0 1 2 3} {
  lappend arrivals [core_arrival clock_htree_$index/A]
}
set latest [tcl::mathfunc::max {*}$arrivals]
foreach index {0 1 2 3} arrival $arrivals {
  set count [expr {int(floor(($latest - $arrival) / $pad_step))}]
  set quadrant [$block findInst clock_htree_$index]
  set net [[$quadrant findITerm A] getNet]
  for {set pad 0} {$pad < $count} {incr pad} {
    set net [add_buffer clock_pad_${index}_$pad $feed_master {*}[$quadrant getLocation] $net]
  }
  [$quadrant findITerm A] disconnect
  [$quadrant findITerm A] connect $net
  utl::info FLW 938 "clock_htree_$index: [format %.1f $arrival] ps at SS against [format %.1f $latest], $count buffers ahead"
}
unset_propagated_clock [all_clocks]

foreach gate $gates {
  set gated_net [dict get $gated_nets [$gate getName]]
  if { [llength [$gated_net getITerms]] } {
    utl::error FLW 937 "[$gate getName] kept registers outside the tree"
  }
  odb::dbNet_destroy $gated_net
  utl::info FLW 935 "[$gate getName]: [dict get $::gate_copies [$gate getName]] copies in place of leaves"
}
utl::info FLW 934 "clk_core: $leaf_count leaf buffers"

# ----------------------------------------------------------------------
# Non-default rule on feeds and quadrant nets
# ----------------------------------------------------------------------

set tech    [$db getTech]
set spacing {}
foreach layer_name {M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  lappend spacing $layer_name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -spacing $spacing
foreach net $::ndr_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ----------------------------------------------------------------------
# Nets for the tree builder
# ----------------------------------------------------------------------

# clk_core is complete, so only the clk_tx and pclk roots are listed
set leaf_nets {}
lappend leaf_nets [[clock_net_of u_clock_mux_tx/u_mux Y] getName]
lappend leaf_nets [[clock_net_of u_clock_mux_apb/u_mux Y] getName]

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                       -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
                       -clk_nets $leaf_nets]
utl::info FLW 933 "CTS builds leaves on [llength $leaf_nets] nets"

# Supply pins of the new buffers
global_connect
