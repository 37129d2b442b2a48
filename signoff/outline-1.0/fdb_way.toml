# ------------------------------------------------------------------------------
# fdb_way.toml    Feedthrough budget of the partition, outline 1.0
# ------------------------------------------------------------------------------

# The end segments of the through-bus take 250 and 243 ps of the cycle, which
# leaves the feedthrough 714 - 21 - 250 - 243 = 200 ps.
[[timing.port]]
name      = "ft_in*"
modes     = ["func", "shift"]
input_ns  = [0.025, 0.250]

[[timing.port]]
name      = "ft_out*"
modes     = ["func", "shift"]
output_ns = [0.0, 0.243]
