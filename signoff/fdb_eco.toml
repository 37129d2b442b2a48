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
way_report      = "build/signoff/fdb_way_eco/report.json"

[files]
synth = "build/eco/fdb/synth/fdb.v"
def   = "build/fdb/results/asap7/fdb/base/$stage.def"
gds   = "build/fdb/results/asap7/fdb/base/8_eco1.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The sweep removes the cells that fed only the old next state of the way
# access's start, target and address (build/.../8_eco1.cells lists them).
[frozen]
start  = "build/fdb/results/asap7/fdb/base/7_eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_098034_", "_098457_", "_098458_", "_098490_", "_106100_", "_106202_",
          "_106214_", "_106233_", "_106234_", "_106235_", "_106236_", "_106237_",
          "_106238_", "_106239_", "_106240_", "_106241_", "_106242_", "_106243_",
          "_106244_", "_106245_", "_106246_", "_106247_", "_106252_", "_106253_",
          "_106254_", "_106255_", "_106635_", "_110167_", "_110168_", "_110169_",
          "_110214_", "_110215_", "_110216_", "_110217_", "_110218_", "_110219_",
          "_110220_", "_110225_", "_110608_", "load_slew20682", "load_slew28474",
          "load_slew28477", "load_slew28499", "load_slew28500", "load_slew28519",
          "load_slew28520", "load_slew28837", "load_slew29050", "load_slew29183",
          "load_slew29204", "load_slew29223", "load_slew29249", "load_slew29334",
          "load_slew29376", "load_slew30368", "load_slew30553", "rebuffer11257",
          "rebuffer11386", "rebuffer11389", "rebuffer11390", "rebuffer11391",
          "rebuffer13819", "rebuffer13934", "rebuffer14069", "rebuffer14072",
          "rebuffer14224", "rebuffer16381", "rebuffer17344", "rebuffer17345",
          "rebuffer17346", "rebuffer18348", "rebuffer22641"]
reason = "cells of the register file's old way-access decode that lost every load to the patched cones"

# ------------------------------------------------------------------------------
# Goals of the ECO (runs record, ECO 1)
# ------------------------------------------------------------------------------

# Added: the copied cones' 101 cells and a buffer for each of the 20 frozen
# nets that feed more than one new input.
[[goal]]
figure = "cells_added"
max    = 121

# Removed: at most the 168 cells of the old input cones of the 21 changed
# registers.
[[goal]]
figure = "cells_removed"
max    = 168

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Rerouted: three times the 135 nets that the cones connect to, since the
# stage has up to three routing passes (the first and two repair rounds).
[[goal]]
figure = "nets_rerouted"
max    = 405
