# ----------------------------------------------------------------------
# bonny_jta.toml
# Sign-off configuration of the flat block
# ----------------------------------------------------------------------

include  = ["signoff/bonny_jta.limits.toml", "signoff/bonny_jta.common.toml"]
design   = "build/source/design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/results/asap7/bonny_jta/fix/6_final.odb"
gds   = "build/flow/results/asap7/bonny_jta/fix/6_final.gds"
