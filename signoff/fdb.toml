# ------------------------------------------------------------------------------
# fdb.toml    Sign-off configuration of the top level
# ------------------------------------------------------------------------------

include = ["signoff/fdb.limits.toml", "signoff/outline-$outline/fdb.bumps.toml", "signoff/fdb.common.toml"]
design  = "designs/fdb.json"
# drc checks 857 windows of the top, each a run of the deck of one to four
# minutes (layout run 19: 66 minutes in all at -j 10), far within its
# 90-minute time-out; the slowest single runs at the top, the mutants' and
# gate-level benches, take under a quarter of theirs. Patience 2 keeps a
# margin for a loaded machine without hiding a hung run for hours.
patience = 2

# The partition's views; before its flow has run, -D points them at the plan
# (build/fdb/plan/fdb_way.lef and fdb_way_WC, _TC and _BC.lib). The outline
# (1.0 or 1.1) picks the bump list; make passes its FDB_OUTLINE. An earlier
# stage's DEF (-D stage=3_place) serves a check of the grid alone.
[vars]
outline         = "1.1"
stage           = "7_eco"
way_lef         = "build/fdb_way/views/fdb_way.lef"
way_gds         = "build/fdb_way/results/asap7/fdb_way/base/7_eco.gds"
way_lib_slow    = "build/fdb_way/views/fdb_way_WC.lib"
way_lib_typical = "build/fdb_way/views/fdb_way_TC.lib"
way_lib_fast    = "build/fdb_way/views/fdb_way_BC.lib"
way_report      = "build/signoff/fdb_way/report.json"

[files]
synth = "build/fdb/synth/fdb.v"
def   = "build/fdb/results/asap7/fdb/base/$stage.def"
gds   = "build/fdb/results/asap7/fdb/base/7_eco.gds"

# ------------------------------------------------------------------------------
# Power of release 1.3
# ------------------------------------------------------------------------------

# The whole workload run at TT, as for release 1.2's 986.5 mW: eight
# partitions at their own run's power and the top's own cells.
[[goal]]
figure = "power_mw"
max    = 650
