# ------------------------------------------------------------------------------
# fdb_way.sdc    Way partition boundary of outline 1.0
# ------------------------------------------------------------------------------

# Outline 1.0 keeps the budgets of the mode's own constraints: the
# feedthrough has 714 - 21 - 250 - 243 = 200 ps from ft_in to ft_out.
