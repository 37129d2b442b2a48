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

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The sweep removes the cells that fed only the old next state of
# csr_rdata[11] (build/.../8_eco1.cells lists them), and the count's new bit
# is a new sink of its neighbour's clock net.
[frozen]
start  = "$results/7_eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_32771_", "_32775_", "_32776_", "_32777_", "rebuffer1487", "rebuffer853",
          "u_write.count[11]$_DFFE_PP_"]
reason = "cells of the old read multiplexer of bit 11 that lost every load to the patched cone, and the count's added twelfth bit"

# ------------------------------------------------------------------------------
# Goals of the ECO (runs record, ECO 1)
# ------------------------------------------------------------------------------

# Added: the copied cones' 78 cells, a buffer for each of the 14 frozen nets
# that feed more than one new input, and the new register.
[[goal]]
figure = "cells_added"
max    = 93

# Removed: at most the 59 cells of the old input cone of csr_rdata[11],
# the one changed register that the frozen design has.
[[goal]]
figure = "cells_removed"
max    = 59

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Rerouted: three times the 117 nets that the cones connect to, since the
# stage has up to three routing passes (the first and two repair rounds).
[[goal]]
figure = "nets_rerouted"
max    = 351
