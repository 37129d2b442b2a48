# ------------------------------------------------------------------------------
# fdb_eco.toml    Top-level sign-off of ECO 1
# ------------------------------------------------------------------------------

include = ["signoff/fdb.limits.toml", "signoff/outline-$outline/fdb.bumps.toml", "signoff/fdb.common.toml"]
design  = "designs/fdb_eco.json"
patience = 2

# ECO 1 adds the WAY_COUNT registers to release 1.1's routed top, with the
# partition's views written from its own ECO database.
[vars]
outline         = "1.1"
stage           = "8_eco1"
way_lef         = "build/fdb_way/views_eco1/fdb_way.lef"
way_gds         = "build/fdb_way/results/asap7/fdb_way/base/8_eco1.gds"
way_lib_slow    = "build/fdb_way/views_eco1/fdb_way_WC.lib"
way_lib_typical = "build/fdb_way/views_eco1/fdb_way_TC.lib"
way_lib_fast    = "build/fdb_way/views_eco1/fdb_way_BC.lib"

[files]
synth = "build/eco/fdb/synth/fdb.v"
def   = "build/fdb/results/asap7/fdb/base/$stage.def"
gds   = "build/fdb/results/asap7/fdb/base/8_eco1.gds"
