# ----------------------------------------------------------------------
# handoff_model.tcl
# Timing model of the routed block at one corner
# ----------------------------------------------------------------------

source scripts/handoff_common.tcl

set corner   [required_env HANDOFF_CORNER]
set database [required_file [required_env HANDOFF_DB]]
set spef     [required_file [required_env HANDOFF_SPEF]]
set sdc      [required_file [required_env HANDOFF_SDC]]
set target   [required_env HANDOFF_OUT]

# One corner a session, since a second corner in the session would give
# the fast model the slow clock-to-output delays
read_corner_libraries $corner
read_db $database
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Flat figures
# ----------------------------------------------------------------------

# The same ports timed flat, with the block's derates and without, for
# the figures that the model leaves out. They are taken first, because
# the port loads are not all back once the model is written.
write_figures [port_figures] $target.derated
unset_timing_derate
write_figures [port_figures] $target.underated

# ----------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------

# write_timing_model sets aside the port delays, loads, derates and
# source latency while it builds the model
write_timing_model -library_name bonny_jta_func_[string tolower $corner] -cell_name bonny_jta $target
