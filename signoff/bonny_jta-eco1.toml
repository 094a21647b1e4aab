# ----------------------------------------------------------------------
# bonny_jta-eco1.toml
# Sign-off configuration of release 1.1 (ECO-1)
# ----------------------------------------------------------------------

include  = ["signoff/bonny_jta.limits.toml", "signoff/bonny_jta.common.toml"]
design   = "build/eco1/design.json"
patience = 4

# The reference netlist is the patched RTL's, so equiv compares the ECO
# database with it and rtl with the patched RTL
[files]
synth = "build/eco1/flow/synth.v"
odb   = "build/flow/results/asap7/bonny_jta/eco1_fix/6_final.odb"
gds   = "build/flow/results/asap7/bonny_jta/eco1_fix/6_final.gds"

# ----------------------------------------------------------------------
# Frozen release 1.0
# ----------------------------------------------------------------------

[frozen]
start  = "build/flow/results/asap7/bonny_jta/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_apb_regs._*_", "u_apb_regs.place*"]
reason = "release 1.0 is frozen, and ECO-1 changes only the next state of registers in u_apb_regs; the gates of the old cones that drive nothing after the change (1,314 cells: 1,288 gates named u_apb_regs._N_ by synthesis and 26 buffers named u_apb_regs.placeN by placement repair) are removed by the ECO, and the goals below hold every start cell that remains at its place and size"

# ----------------------------------------------------------------------
# Faults of the patched register block
# ----------------------------------------------------------------------

# Each is a deliberate bug in the patched copy of apb_regs, which the
# bench must catch
[[fault]]
name  = "eco1_clear_on_write"
build = "patch -s -p1 -d build/eco1/source < tests/faults/eco1-clear-on-write.patch"
fails = "bench"

[[fault]]
name  = "eco1_clear_cycle_event_lost"
build = "patch -s -p1 -d build/eco1/source < tests/faults/eco1-clear-cycle-event-lost.patch"
fails = "bench"

[[fault]]
name  = "eco1_tx_alias_decode_lost"
build = "patch -s -p1 -d build/eco1/source < tests/faults/eco1-tx-alias-decode-lost.patch"
fails = "bench"

[[fault]]
name  = "eco1_alias_byte_offset_decoded"
build = "patch -s -p1 -d build/eco1/source < tests/faults/eco1-alias-byte-offset-decoded.patch"
fails = "bench"

[[fault]]
name  = "eco1_pready_cleared_in_reset"
build = "patch -s -p1 -d build/eco1/source < tests/faults/eco1-pready-cleared-in-reset.patch"
fails = "bench"

# ----------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------

# The patched netlist's cones of the 101 changed registers hold 1,464
# cells, plus a tenth for repair buffers; the old cones hold 1,669
# (specification, section 9.2)
[[goal]]
figure = "cells_added"
max    = 1611

[[goal]]
figure = "cells_removed"
max    = 1669

# The router cannot route the changed nets alone on the routed block, so
# every signal net is routed again and the figure is only recorded
[[goal]]
figure = "nets_rerouted"

# Start cells stay where they were, at their size: only cone cells are
# placed, sized or added
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
