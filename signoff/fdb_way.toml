# ------------------------------------------------------------------------------
# fdb_way.toml    Way partition sign-off configuration
# ------------------------------------------------------------------------------

include = ["signoff/fdb_way.limits.toml", "signoff/outline-$outline/fdb_way.toml", "signoff/fdb_way.common.toml"]
design  = "designs/fdb_way.json"

# The outline (1.0 or 1.1) picks the feedthrough's budget; make passes its
# FDB_OUTLINE.
[vars]
outline = "1.1"
results = "build/fdb_way/results/asap7/fdb_way/base"
stage   = "7_eco"

[files]
synth = "build/fdb_way/synth/fdb_way.v"
def   = "$results/$stage.def"
gds   = "$results/7_eco.gds"

# ------------------------------------------------------------------------------
# Power of release 1.3
# ------------------------------------------------------------------------------

# The whole workload run at TT, as for release 1.2's 115.8 mW; the SRAM
# clock gates bring it down (power record, section 2).
[[goal]]
figure = "power_mw"
max    = 75
