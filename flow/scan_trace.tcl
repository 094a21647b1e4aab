# ----------------------------------------------------------------------
# scan_trace.tcl
# Clock root of a scan flop, by netlist walk
# ----------------------------------------------------------------------

# Walks that ended, by net ID: the root found from that net and the
# number of nets between it and the port. Each clock net's loads are then
# read once and not once for each flop below it. The table holds while
# the clock nets stay as they are, as in every script that sources this.
array unset ::scan_trace_root
array set ::scan_trace_root {}

# Walk back from a flop's clock pin to the functional clock port. Clock
# gates are crossed at CLK, the root clock_mux at its functional input
# and buffers at A. A walk gives up after 32 nets.
proc clock_root { inst } {
  set limit 32
  set net [[$inst findITerm CLK] getNet]
  set passed {}
  for {set depth 0} {$depth < $limit} {incr depth} {
    if { $net eq "NULL" } {
      return [scan_trace_end $passed "" 0]
    }
    set id [$net getId]
    if { [info exists ::scan_trace_root($id)] } {
      lassign $::scan_trace_root($id) root steps
      scan_trace_end $passed $root [expr {$steps + 1}]
      if { $root ne "" && $depth + $steps >= $limit } {
        return ""
      }
      return $root
    }
    lappend passed $id
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [scan_trace_end $passed [$bterm getName] 0]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return [scan_trace_end $passed "" 0]
    }
    switch -glob [[$driver getMaster] getName] {
      ICG*              { set next CLK }
      AO22*             { set next B1 }
      BUF* - CKINV* - INV* { set next A }
      default           { return [scan_trace_end $passed "" 0] }
    }
    set net [[$driver findITerm $next] getNet]
  }
  # Out of steps: nothing is taken into the table
  return ""
}

# Takes the nets of a walk into the table, the last one 'steps' nets
# from the port, and returns the root
proc scan_trace_end { passed root steps } {
  set count [llength $passed]
  for {set index 0} {$index < $count} {incr index} {
    set ::scan_trace_root([lindex $passed $index]) \
      [list $root [expr {$steps + $count - 1 - $index}]]
  }
  return $root
}
