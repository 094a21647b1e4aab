# ----------------------------------------------------------------------
# scan_input_open.tcl
# Scan input of one ungated scan flop left open
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# Scan flops whose clock net no ICG drives
array set driver_of {}
set ungated {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if { $net eq "NULL" } {
    continue
  }
  set id [$net getId]
  if { ![info exists driver_of($id)] } {
    set driver_of($id) ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver_of($id) [[[$iterm getInst] getMaster] getName]
      }
    }
  }
  if { $driver_of($id) ne "" && ![string match ICG* $driver_of($id)] } {
    lappend ungated [$inst getName]
  }
}
if { [llength $ungated] == 0 } {
  error "no scan flop outside the clock gates"
}

# The database escapes brackets in names and the timer does not
set flop [lindex [lsort -dictionary $ungated] 0]
[[$block findInst $flop] findITerm SI] disconnect
puts "Scan input open: [string map {\\ ""} $flop]"
