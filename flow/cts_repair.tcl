# ----------------------------------------------------------------------
# cts_repair.tcl
# Macro clock pins, port budgets and repair after CTS
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# Clock pin of each macro and the inputs that it samples
set sampled_pins {
  clk  {addr_in ce_in we_in wd_in}
  wclk {waddr_in wen_in wmask_in wdata_in}
  rclk {raddr_in ren_in}
}

proc is_register {instance} {
  set master [[$instance getMaster] getName]
  return [expr {[string match {*DFF*} $master] || [string match {SDF*} $master]}]
}

# Registers in the fan-in of a net, through at most four levels of logic
proc driving_registers {net} {
  set registers {}
  set frontier [list $net]
  set seen {}
  for {set level 0} {$level < 5 && [llength $frontier]} {incr level} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if { ![$iterm isOutputSignal] } {
          continue
        }
        set driver [$iterm getInst]
        if { [dict exists $seen [$driver getName]] } {
          continue
        }
        dict set seen [$driver getName] 1
        if { [is_register $driver] } {
          lappend registers $driver
          continue
        }
        foreach input [$driver getITerms] {
          if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $registers
}

# The clock buffer or clock gate that drives a net, with its clock input
proc driver_buffer {net} {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if { [string match BUF* $master] || [string match ICG* $master] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc clock_input {instance} {
  set input [$instance findITerm A]
  if { $input eq "NULL" } {
    set input [$instance findITerm CLK]
  }
  return $input
}

# ----------------------------------------------------------------------
# Macro clock pins on the register leaves
# ----------------------------------------------------------------------

# Each macro clock pin gets a cell of its own at the pin: its clock gate
# where the macro has one, else a buffer. These hang on a feed buffer
# beside the buffer two levels above the leaf of most of the registers
# that drive the macro's inputs, so a macro sits at the same depth as
# those registers (design review DR-9) and no tap or leaf carries the
# macro's 25 fF pin or its wire.
set feed_master  [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set macro_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set gate_master  [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
set macro_feeds  {}
set macro_index  0
# Entries that share a gate (both clock pins of a two-port macro) are
# taken together, and the gate is placed once
set gate_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry instance_name pin root_net gate_name
  if { $gate_name ne "" } {
    dict lappend gate_pins $gate_name $pin
  }
}
set placed_gates {}
foreach entry $::macro_clock_pins {
  lassign $entry instance_name pin root_net gate_name
  if { $gate_name in $placed_gates } {
    continue
  }
  set pins [expr {$gate_name eq "" ? [list $pin] : [dict get $gate_pins $gate_name]}]
  set instance [$block findInst $instance_name]
  set count {}
  foreach iterm [$instance getITerms] {
    set name [[$iterm getMTerm] getName]
    regsub {\[.*} $name {} bus
    set sampled {}
    foreach clock_pin $pins {
      lappend sampled {*}[dict get $sampled_pins $clock_pin]
    }
    if { $bus ni $sampled || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach register [driving_registers [$iterm getNet]] {
      set leaf [[$register findITerm CLK] getNet]
      if { $leaf ne "NULL" } {
        dict incr count [$leaf getName]
      }
    }
  }
  if { ![dict size $count] } {
    utl::error FLW 940 "$instance_name/$pin: no register drives its inputs"
  }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
  set upper [$block findNet $best]
  for {set level 0} {$level < 2} {incr level} {
    set driver [driver_buffer $upper]
    if { $driver eq "NULL" } {
      utl::error FLW 942 "$instance_name/$pin: [$upper getName] has no clock buffer driving it"
    }
    set upper_driver $driver
    set upper [[clock_input $driver] getNet]
  }
  if { ![dict exists $macro_feeds [$upper getName]] } {
    set feed_name clock_macro_feed_[dict size $macro_feeds]
    set feed_buffer [odb::dbInst_create $block $feed_master $feed_name]
    set feed_net [odb::dbNet_create $block ${feed_name}_Y]
    $feed_net setSigType CLOCK
    [$feed_buffer findITerm A] connect $upper
    [$feed_buffer findITerm Y] connect $feed_net
    $feed_buffer setLocation {*}[$upper_driver getLocation]
    $feed_buffer setPlacementStatus PLACED
    dict set macro_feeds [$upper getName] $feed_net
  }
  set feed [dict get $macro_feeds [$upper getName]]
  set pin_box [[$instance findITerm $pin] getBBox]
  if { $gate_name ne "" } {
    set cell [$block findInst $gate_name]
    $cell swapMaster $gate_master
    [$cell findITerm CLK] connect $feed
    lappend placed_gates $gate_name
  } else {
    set cell   [odb::dbInst_create $block $macro_master clock_macro_$macro_index]
    set output [odb::dbNet_create $block clock_macro_${macro_index}_Y]
    $output setSigType CLOCK
    [$cell findITerm A] connect $feed
    [$cell findITerm Y] connect $output
    [$instance findITerm $pin] connect $output
  }
  $cell setLocation [$pin_box xMin] [$pin_box yMin]
  $cell setPlacementStatus PLACED
  utl::info FLW 941 "$instance_name/$pin by [$cell getName] on [$feed getName] beside [$upper_driver getName] ([dict get $count $best] registers on $best)"
  incr macro_index
}
detailed_placement

# ----------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Tree balance for shift
# ----------------------------------------------------------------------

# In shift, scan_clk drives all three trees, and the functional paths
# between them are timed. The clk_tx and pclk trees are much shorter than
# clk_core's, so a chain of buffers after their root mux brings their mean
# scan_clk arrival at SS to clk_core's. The chains change no functional
# check, because the crossings are bounded without clock latency and the
# port budgets follow each tree's mean.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]

proc add_root_delay {mux_name count master} {
  set block [ord::get_db_block]
  set root [[[$block findInst $mux_name] findITerm Y] getNet]
  set loads {}
  foreach iterm [$root getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set location [[$block findInst $mux_name] getLocation]
  set net $root
  for {set index 0} {$index < $count} {incr index} {
    set name [$root getName]_delay_[llength [$block getInsts]]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_Y]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set net $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# Mean late arrival at SS of scan_clk's rising edge at the register clock
# pins below a root mux
proc tree_mean {mux_name} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set nets [list [[[$block findInst $mux_name] findITerm Y] getNet]]
  set total 0.0
  set count 0
  while { [llength $nets] } {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set instance [$iterm getInst]
      set master [[$instance getMaster] getName]
      if { [[$instance getMaster] isBlock] } {
        continue
      }
      if { [string match {*DFF*} $master] || [string match {SDF*} $master] } {
        set pin [get_pins [$instance getName]/[[$iterm getMTerm] getName]]
        set arrival ""
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while { [$paths has_next] } {
          set path [$paths next]
          if { [regexp {^\S+ slow \S+ scan_clk \^ \(clock prop\)} [$path tag]] } {
            set arrival [sta::time_sta_ui [$path arrival]]
          }
        }
        $paths finish
        if { $arrival eq "" } {
          continue
        }
        set total [expr {$total + $arrival}]
        incr count
        continue
      }
      foreach output [$instance getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  if { $count == 0 } {
    utl::error FLW 944 "$mux_name: no register below it has an arrival"
  }
  utl::info FLW 945 "$mux_name: mean arrival [format %.1f [expr {$total / $count}]] ps over $count registers"
  return [expr {$total / $count}]
}

# Only scan_clk passes the muxes while the arrivals are measured
set_case_analysis 1 [get_ports scan_mode]
foreach mux_name {u_clock_mux_tx/u_mux u_clock_mux_apb/u_mux} {
  set step 20.0
  for {set round 0} {$round < 3} {incr round} {
    set gap [expr {[tree_mean u_clock_mux_core/u_mux] - [tree_mean $mux_name]}]
    set count [expr {int(floor(0.8 * $gap / $step))}]
    utl::info FLW 943 "$mux_name: [format %.1f $gap] ps earlier than clk_core in shift, $count buffers added"
    if { $count < 1 } {
      break
    }
    add_root_delay $mux_name $count $delay_master
    estimate_parasitics -placement
    set step [expr {max(5.0, ($gap - ([tree_mean u_clock_mux_core/u_mux] - [tree_mean $mux_name])) / $count)}]
  }
}
unset_case_analysis [get_ports scan_mode]

# ----------------------------------------------------------------------
# Input hold delay
# ----------------------------------------------------------------------

# Input delays count from the clock at the pin, with a minimum of 0, while
# the registers that take the inputs see the clock a tree's insertion
# later. Each data input gets delay cells behind its port buffer, as many
# as its own hold need at FF asks, before repair adds the rest. Left to
# repair alone, hold at the tone inputs stopped at -160 ps (RSZ-0064).
# HB4 in SLVT gains less delay from FF to SS than in LVT (1.65 against
# 1.78 times), which leaves the setup at SS more room.
set hold_master  [[ord::get_db] findMaster HB4xp67_ASAP7_75t_SL]
set hold_step    28.0
set hold_target  [expr {$::env(HOLD_SLACK_MARGIN) + 5.0}]
set untimed_inputs {clk_core clk_tx pclk scan_clk rst_core_n rst_tx_n presetn scan_mode scan_en}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Worst hold and setup slack over the pins of a net, in ps
proc net_slacks {loads} {
  set hold  1e9
  set setup 1e9
  foreach iterm $loads {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set hold  [expr {min($hold, [get_property $pin slack_min])}]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
  }
  return [list $hold $setup]
}

sta::worst_slack_cmd max
set delayed_inputs 0
set delay_cells    0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  if { [$bterm getName] in $untimed_inputs || [$bterm getNet] eq "NULL" } {
    continue
  }
  set net [$bterm getNet]
  set loads [net_loads $net]
  if { ![llength $loads] } {
    continue
  }

  # Behind the port buffer where there is one
  set first [lindex $loads 0]
  if { [llength $loads] == 1 && [string match BUF* [[[$first getInst] getMaster] getName]] } {
    set net [[[$first getInst] findITerm Y] getNet]
    set loads [net_loads $net]
  }
  lassign [net_slacks $loads] hold setup
  set count [expr {int(ceil(($hold_target - $hold) / $hold_step))}]
  if { $count < 1 } {
    continue
  }
  set location [[$first getInst] getLocation]
  set name input_hold_[incr delayed_inputs]
  set chain $net
  foreach iterm $loads {
    $iterm disconnect
  }
  for {set index 0} {$index < $count} {incr index} {
    set cell   [odb::dbInst_create $block $hold_master ${name}_$index]
    set output [odb::dbNet_create $block ${name}_${index}_Y]
    [$cell findITerm A] connect $chain
    [$cell findITerm Y] connect $output
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    set chain $output
  }
  foreach iterm $loads {
    $iterm connect $chain
  }
  incr delay_cells $count
}
utl::info FLW 946 "$delayed_inputs data inputs delayed for hold with $delay_cells cells"
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# The HB delay cells are barred by the platform for synthesis, where ABC
# would take them for buffers, and freed here for hold repair
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
