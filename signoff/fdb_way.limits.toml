# ------------------------------------------------------------------------------
# fdb_way.limits.toml    Astrakhan-FDB way partition: the specification's limits
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 58000                      # ceiling: twice the planned 29,000

[limits]
ir_drop_pct = 0.5                  # partition's share of the 3% static drop

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.5     # estimate
macro_mw.fakeram_256x64  = 1.5     # estimate

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.021]

# ------------------------------------------------------------------------------
# Outline at RTL freeze
# ------------------------------------------------------------------------------

# 200.5 by 185.8 um, the outline that gives 62% utilization
[[goal]]
figure = "die_area_um2"
max    = 37300
