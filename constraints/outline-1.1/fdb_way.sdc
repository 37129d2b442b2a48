# ------------------------------------------------------------------------------
# fdb_way.sdc    Way partition boundary of outline 1.1
# ------------------------------------------------------------------------------

# Times in ps. Read after the mode's constraints, whose $outside it uses.

# ==============================================================================
# Through-bus feedthrough (clk)
# ==============================================================================

# At 216.9 um the feedthrough is 16 um longer than in outline 1.0, and the
# top's segment from bm_wr_in to station 0 crosses it with 4.4 ps to spare
# (layout run 24). The output end therefore takes 20 ps more of the cycle,
# which leaves the feedthrough 714 - 21 - 250 - 263 = 180 ps. Placement's
# estimate reads the M6 feedthrough about 60 ps slower than its extraction
# after routing, so the routed feedthrough comes to about 130 ps. A budget of
# 160 ps gave 116 ps routed but doubled the partition's SLVT share to 31.5%
# (bus plan, section 5.6).
set_input_delay  {*}$outside -max 250 [get_ports ft_in*]
set_input_delay  {*}$outside -min 25  [get_ports ft_in*]
set_output_delay {*}$outside -max 263 [get_ports ft_out*]
set_output_delay {*}$outside -min 0   [get_ports ft_out*]
