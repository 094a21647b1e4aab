# ----------------------------------------------------------------------
# canonicalize.tcl
# Register arrays and flops kept as written
# ----------------------------------------------------------------------

# The RTL equivalence check pairs flops by name, and synthesis otherwise
# renames, merges and moves them. Run on the design as read, before the
# coarse synthesis passes.

# ----------------------------------------------------------------------
# Arrays
# ----------------------------------------------------------------------

# Arrays and case tables are mapped before the memory passes can widen
# them, share their ports or pull flops into their read ports, so each
# flop keeps the name of its array element. An array above
# SYNTH_MEMORY_MAX_BITS stays a memory, so that the flow's memory check
# still stops a RAM left in flops.
memory_collect

set arrays [split [string trim [tee -q -s result.string select -list {t:$mem_v2}]] "\n"]
foreach path $arrays {
  set slash    [string first "/" $path]
  set module   [string range $path 0 [expr {$slash - 1}]]
  set instance [string range $path [expr {$slash + 1}] end]
  set bits     [expr {[rtlil::get_param -uint $module $instance WIDTH] *
                      [rtlil::get_param -uint $module $instance SIZE]}]
  if {$bits > $::env(SYNTH_MEMORY_MAX_BITS)} {
    rtlil::set_attr -bool $module $instance over_bound 1
  }
}

memory_map {t:$mem_v2} {a:over_bound} %d

# ----------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------

# One cell per flop bit, kept, so that no flop is merged into a copy of
# it: the per-chain copies of the LTF buffer controls stay apart, and so
# do sign bits and registers that equal another by design. Single-bit
# flops are also left alone by the state machine recoder. Flops that
# drive nothing are removed first, because a kept flop would stay.
simplemap {t:$*dff*}
opt_clean
setattr -set keep 1 {t:$_*DFF*}
