# ----------------------------------------------------------------------
# eco1.tcl
# ECO-1 cones copied into the release 1.0 database
# ----------------------------------------------------------------------

set results  $::env(RESULTS_DIR)
set base     $::env(ECO1_BASE)

source [file join [file dirname [info script]] eco_setup.tcl]

read_db $base/6_final.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------

remove_fillers

set start_cells [dict create]
foreach instance [$block getInsts] {
  dict set start_cells [$instance getName] [list [[$instance getMaster] getName] [$instance getLocation]]
}

# Each signal net's pins, so that the nets whose pins change can be found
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
utl::info FLW 970 "start: [dict size $start_cells] cells, [dict size $start_nets] signal nets"

# ----------------------------------------------------------------------
# Parasitics of the routed block
# ----------------------------------------------------------------------

extract_routed $results/eco1_start.spef
read_spef -name routed $results/eco1_start.spef
define_scenes -spef routed

report_scenes before $results/eco1_check.txt


# ----------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------

proc is_sequential { master } {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]
}

# Registers by their RTL name, without the suffix that synthesis gives
# the flop type. The database escapes the brackets of bus bits.
set registers [dict create]
foreach instance [$block getInsts] {
  set name [string map {\\ ""} [$instance getName]]
  set cut [string first {$} $name]
  if { $cut > 0 && [is_sequential [$instance getMaster]] } {
    dict set registers [string range $name 0 [expr {$cut - 1}]] $instance
  }
}

# A port's input buffer and delay cells are followed to the net that the
# logic reads, so that a new load keeps the input's hold delay
proc port_net { name } {
  set bterm [$::block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 972 "cone input: no port $name"
  }
  set net [$bterm getNet]
  while { 1 } {
    set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
    if { [llength $loads] != 1 } {
      break
    }
    set cell [[lindex $loads 0] getInst]
    if { ![regexp {^(BUF|HB)} [[$cell getMaster] getName]] } {
      break
    }
    set net [[$cell findITerm Y] getNet]
  }
  return $net
}

set leaf_nets [dict create]
proc eco_leaf { net kind args } {
  switch $kind {
    register {
      lassign $args name pin
      if { ![dict exists $::registers $name] } {
        utl::error FLW 973 "cone input: no register $name"
      }
      set iterm [[dict get $::registers $name] findITerm $pin]
    }
    cell {
      lassign $args name pin
      set instance [$::block findInst [string map {[ \\[ ] \\]} $name]]
      if { $instance eq "NULL" } {
        utl::error FLW 974 "cone input: no cell $name"
      }
      set iterm [$instance findITerm $pin]
    }
    port {
      dict set ::leaf_nets $net [port_net [lindex $args 0]]
      return
    }
    default {
      utl::error FLW 975 "cone input $net: $kind inputs are not handled"
    }
  }
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error FLW 976 "cone input $net: [lindex $args 0]/[lindex $args 1] is not connected"
  }
  dict set ::leaf_nets $net [$iterm getNet]
}

# Cone nets are named after the cell's instance path and the patched
# netlist's net
proc cone_net { prefix net } {
  if { [dict exists $::leaf_nets $net] } {
    return [dict get $::leaf_nets $net]
  }
  set name $prefix/eco1_net_[string map {[ _ ] _} $net]
  set found [$::block findNet $name]
  if { $found ne "NULL" } {
    return $found
  }
  lappend ::new_nets $name
  return [odb::dbNet_create $::block $name]
}

set new_cells {}
set new_nets  {}
proc eco_cell { name master connections } {
  set library_cell [[ord::get_db] findMaster $master]
  if { $library_cell eq "NULL" } {
    utl::error FLW 977 "cone cell $name: no master $master"
  }
  set instance [odb::dbInst_create $::block $library_cell $name]
  set prefix [file dirname $name]
  foreach {pin net} $connections {
    if { $net ne "" } {
      [$instance findITerm $pin] connect [cone_net $prefix $net]
    }
  }
  lappend ::new_cells $instance
}

set rewired {}
proc eco_register { name net } {
  if { ![dict exists $::registers $name] } {
    utl::error FLW 978 "changed register $name is not in the database"
  }
  set data [[dict get $::registers $name] findITerm D]
  lappend ::rewired [$data getNet]
  $data disconnect
  $data connect [cone_net [file dirname $name] $net]
}

source $::env(ECO1_CONES)
utl::info FLW 979 "[llength $rewired] registers rewired, [llength $new_cells] cone cells, [dict size $leaf_nets] cone inputs"

# ----------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------

# Gates of the old cones that drive nothing now are removed, back to the
# first gate that still has a load
set removed 0
set queue {}
foreach net $rewired {
  lappend queue [$net getName]
}
while { [llength $queue] > 0 } {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  if { [$net isDoNotTouch] || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver [$net getFirstOutput]
  if { [llength [$net getITerms]] > ($driver ne "NULL" ? 1 : 0) } {
    continue
  }
  if { $driver eq "NULL" } {
    odb::dbNet_destroy $net
    continue
  }
  set cell [$driver getInst]
  set master [$cell getMaster]
  if { [is_sequential $master] || [$master isBlock] || [$cell isDoNotTouch] } {
    continue
  }
  set outputs 0
  foreach iterm [$cell getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net } {
      incr outputs
    }
  }
  if { $outputs > 0 } {
    continue
  }
  set inputs {}
  foreach iterm [$cell getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  incr removed
  lappend queue {*}$inputs
}
utl::info FLW 980 "$removed dead gates removed"

# ----------------------------------------------------------------------
# Placement of the cone cells
# ----------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells that it connects
# to, which takes a few passes through cells that see only new cells
proc pin_place { iterm } {
  set cell [$iterm getInst]
  if { [$cell getPlacementStatus] eq "NONE" } {
    return ""
  }
  return [$cell getLocation]
}
set unplaced $new_cells
for {set pass 0} {$pass < 20 && [llength $unplaced] > 0} {incr pass} {
  set left {}
  foreach cell $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      foreach other [$net getITerms] {
        if { [$other getInst] ne $cell } {
          set place [pin_place $other]
          if { $place ne "" } {
            lappend xs [lindex $place 0]
            lappend ys [lindex $place 1]
          }
        }
      }
    }
    if { [llength $xs] == 0 } {
      lappend left $cell
      continue
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  set unplaced $left
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 981 "[llength $unplaced] cone cells connect to nothing placed"
}

# Half-perimeter wire length, in um, of the signal nets that touch a new
# cell, for the stage's log
proc new_net_hpwl {} {
  set nets [dict create]
  foreach cell $::new_cells {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} } {
        dict set nets $net 1
      }
    }
  }
  set total 0
  foreach net [dict keys $nets] {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  return [format "%.0f um over %d nets" [ord::dbu_to_microns $total] [dict size $nets]]
}
utl::info FLW 986 "cone cells at the mean of their neighbours: wire (HPWL) [new_net_hpwl]"

# The mean of the neighbours places each cell once, from neighbours that
# are themselves new and not yet in place. Placed so and legalised, the
# nets of the new cells came to 40,195 um (HPWL), the whole block to 4.8%
# more than release 1.0, and the router's violations lay over every layer
# (run eco1-route-3). The cells are therefore moved to the least squared
# wire length with the start cells and ports fixed: each pass puts every
# new cell at the weighted mean of the other pins of its nets (each net
# weighted by one over its other pins), until no cell moves. Nets with
# more than 16 other pins (resets, enables) are left out, as they pull
# every cell to the middle of the die. On run eco1-route-3's database this
# took those nets to 23,105 um before legalisation.
set positions [dict create]
foreach cell $new_cells {
  dict set positions $cell [$cell getLocation]
}
for {set pass 0} {$pass < 200} {incr pass} {
  set moved 0.0
  foreach cell $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set sum_w 0.0
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
        continue
      }
      set others {}
      foreach other [$net getITerms] {
        if { [$other getInst] ne $cell } {
          lappend others [$other getInst]
        }
      }
      set count [llength $others]
      if { $count == 0 || $count > 16 } {
        continue
      }
      set weight [expr {1.0 / $count}]
      foreach other $others {
        if { [dict exists $positions $other] } {
          lassign [dict get $positions $other] x y
        } else {
          lassign [$other getLocation] x y
        }
        set sum_x [expr {$sum_x + $weight * $x}]
        set sum_y [expr {$sum_y + $weight * $y}]
        set sum_w [expr {$sum_w + $weight}]
      }
    }
    if { $sum_w > 0 } {
      lassign [dict get $positions $cell] old_x old_y
      set x [expr {$sum_x / $sum_w}]
      set y [expr {$sum_y / $sum_w}]
      set moved [expr {$moved + abs($x - $old_x) + abs($y - $old_y)}]
      dict set positions $cell [list $x $y]
    }
  }
  if { [ord::dbu_to_microns [expr {int($moved)}]] < 1.0 } {
    break
  }
}
foreach cell $new_cells {
  lassign [dict get $positions $cell] x y
  $cell setLocation [expr {int($x)}] [expr {int($y)}]
}
utl::info FLW 987 "cone cells at the least squared wire length after $pass passes: wire (HPWL) [new_net_hpwl]"

# Every start cell is locked, so that legalisation moves only new cells
proc lock_start_cells {} {
  foreach instance [$::block getInsts] {
    if { [dict exists $::start_cells [$instance getName]] && [$instance getPlacementStatus] eq "PLACED" } {
      $instance setPlacementStatus LOCKED
      lappend ::locked $instance
    }
  }
}
proc unlock_start_cells {} {
  foreach instance $::locked {
    $instance setPlacementStatus PLACED
  }
  set ::locked {}
}
# The cone cells gather around the APB block, where legalisation alone
# packed them into the fill gaps to 99% of a 5 um bin against at most
# 79% elsewhere, and the router still had 9,515 violations after its
# fourth iteration (run eco1-route-2). Two free sites on each side of
# every new cell spread them over about twice the area. With the passes
# above and two sites, the router still stood at 281 violations after ten
# iterations, every one of them in the 30 x 10 um where the new cells
# gather (run eco1-route-5). Those 5 um bins held up to 678 signal pins,
# where no other bin of the block holds more than 531. Six free sites on
# each side bring every bin with new cells to 511 pins or fewer.
set_placement_padding -instances [get_cells [lmap cell $new_cells {$cell getName}]] -left 6 -right 6

set locked {}
lock_start_cells
detailed_placement
unlock_start_cells
utl::info FLW 988 "cone cells legalised: wire (HPWL) [new_net_hpwl]"

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Start cells and their nets are left alone: only the cone cells and the
# nets that they touch are sized or buffered
set touched [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net] } {
    dict set touched $name 1
  }
}
set held {}
foreach instance [$block getInsts] {
  if { [dict exists $start_cells [$instance getName]] && ![$instance isDoNotTouch] } {
    $instance setDoNotTouch 1
    lappend held $instance
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held $net
  }
}
utl::info FLW 982 "[dict size $touched] nets open to repair"
report_scenes cones $results/eco1_check.txt

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose

lock_start_cells
detailed_placement
unlock_start_cells
check_placement

foreach object $held {
  $object setDoNotTouch 0
}
report_scenes after $results/eco1_check.txt

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

# Every signal net is routed again, clock nets included, by the flow's own
# detailed-route step in a session of its own. Destroying only the wires
# of the nets whose pins changed (2,580) was tried first: the router took
# every net's guides again and its first iteration stood at 1,196,716
# violations at 30%, with 20 GB (run eco1-route-1). With every wire
# destroyed but the guides of release 1.0 kept for the unchanged nets, it
# still stood at 8,818 violations in its third iteration, over every
# layer, with 5.6% more wire than release 1.0 and 2.6 times as much on M7
# (run eco1-route-3). The global route is therefore made again for every
# net, with the platform's layer settings, as the flow's global-route
# stage makes it.
set changed_nets 0
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net] } {
    incr changed_nets
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}

# The added cells, with their boxes in um, for the run record's picture
set added_cells 0
set marks [open $results/eco1_cells.txt w]
foreach instance [$block getInsts] {
  if { ![dict exists $start_cells [$instance getName]] } {
    incr added_cells
    set box [$instance getBBox]
    puts $marks [format "%s %.3f %.3f %.3f %.3f" [$instance getName] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
close $marks

source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_iterations 30 -congestion_report_file $results/eco1_congestion.rpt -verbose

set kept 0
foreach name [dict keys $start_cells] {
  if { [$block findInst $name] ne "NULL" } {
    incr kept
  }
}
utl::info FLW 983 "$added_cells cells added, [expr {[dict size $start_cells] - $kept}] removed, $changed_nets nets with changed pins"
utl::info FLW 985 "$unrouted nets left for detailed routing"
write_db $results/5_1_grt.odb
file copy -force constraints/bonny_jta.flow.sdc $results/5_1_grt.sdc
