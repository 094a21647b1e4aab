# ----------------------------------------------------------------------
# clock_sinks.tcl
# Registers and clock sinks of the loaded design
# ----------------------------------------------------------------------

# A sink is a register's clock pin or a macro's clock pin
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

proc is_macro { cell } {
  return [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
}

proc is_sink { pin cell } {
  if { [get_property $pin is_register_clock] } {
    return 1
  }
  if { ![is_macro $cell] } {
    return 0
  }
  set port [get_lib_pins -quiet */[get_property $cell ref_name]/[get_property $pin lib_pin_name]]
  return [expr {$port ne "" && [get_property $port is_clock]}]
}
