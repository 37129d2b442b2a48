# ------------------------------------------------------------------------------
# fdb_way.toml    Feedthrough budget of the partition, outline 1.1
# ------------------------------------------------------------------------------

# The output end takes 263 ps of the cycle, which leaves the 216.9 um
# feedthrough 714 - 21 - 250 - 263 = 180 ps (bus plan, section 5.6).
[[timing.port]]
name      = "ft_in*"
modes     = ["func", "shift"]
input_ns  = [0.025, 0.250]

[[timing.port]]
name      = "ft_out*"
modes     = ["func", "shift"]
output_ns = [0.0, 0.263]
