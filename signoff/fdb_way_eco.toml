# ------------------------------------------------------------------------------
# fdb_way_eco.toml    Way partition sign-off of ECO 1
# ------------------------------------------------------------------------------

include = ["signoff/fdb_way.limits.toml", "signoff/outline-$outline/fdb_way.toml", "signoff/fdb_way.common.toml"]
design  = "designs/fdb_way_eco.json"

# ECO 1 adds the way count's twelfth bit to release 1.1's routed partition.
# The patched RTL (make eco-src) and its synthesis are the reference.
[vars]
outline = "1.1"
results = "build/fdb_way/results/asap7/fdb_way/base"
stage   = "8_eco1"

[files]
synth = "build/eco/fdb_way/synth/fdb_way.v"
def   = "$results/$stage.def"
gds   = "$results/8_eco1.gds"
