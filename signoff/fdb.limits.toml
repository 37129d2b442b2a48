# ------------------------------------------------------------------------------
# fdb.limits.toml    Astrakhan-FDB top level: the specification's limits
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 70000                      # ceiling: twice the planned 35,000

[limits]
ir_drop_pct = 2.5                  # top's share of the 3% static drop

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "reg_clk"
modes          = ["func", "shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.021]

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
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["sa_*", "da_*", "learn_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.290]
output_ns = [0.0, 0.320]

[[timing.port]]
name      = "bm_wr_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name      = "rp_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ------------------------------------------------------------------------------
# Sustained learning at 90% occupancy, both lanes loaded
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_insert_interval_cycles"
max    = 16.0

[[goal]]
figure = "bench_lookups_delayed"
max    = 0

[[goal]]
figure = "bench_occupancy_pct"
min    = 90.0

# ------------------------------------------------------------------------------
# Outline at RTL freeze
# ------------------------------------------------------------------------------

# 840 by 500 um: four columns of 62% partitions with their station channels,
# and a spine of 118 um that the broadcast and return wires need
[[goal]]
figure = "die_area_um2"
max    = 420000
