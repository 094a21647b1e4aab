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
odb   = "build/flow/results/asap7/bonny_jta/eco1/6_final.odb"
gds   = "build/flow/results/asap7/bonny_jta/eco1/6_final.gds"

# ----------------------------------------------------------------------
# Frozen release 1.0
# ----------------------------------------------------------------------

[frozen]
start  = "build/flow/results/asap7/bonny_jta/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.0 is frozen, and ECO-1 changes only the next state of registers in u_apb_regs"
