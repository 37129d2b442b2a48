# ------------------------------------------------------------------------------
# signoff.mk    Whole sign-off of both levels and the own checks
# ------------------------------------------------------------------------------

# Each step is a make of its own, because the top's flow picks the
# partition's views (or the plan) when its make starts. Each run gets a
# folder of its own, because a run empties its folder. Earlier releases are
# built at their own commits (README, releases table).

SIGNOFF_OUT := build/signoff
# Flags for both runs, such as --record or --release
SIGNOFF_FLAGS ?=
# Cores: the partition's run shares the machine with the top's layout
SIGNOFF_WAY_JOBS ?= 6
SIGNOFF_TOP_JOBS ?= 14

.PHONY: signoff signoff-way signoff-top

# The partition's sign-off runs beside the top's layout, and the top's run
# comes after both, since its levels check reads the partition's run. Each
# level goes through its ECO stage before sign-off, and the partition's views
# are written from the ECO stage's database.
signoff:
	$(MAKE) --no-print-directory fdb_way-eco fdb_way-views
	$(MAKE) --no-print-directory -j2 signoff-way fdb-eco
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory fdb-checks

signoff-way: fdb_way-eco fdb_way-views
	signoff run signoff/fdb_way.toml $(SIGNOFF_VARS) -j $(SIGNOFF_WAY_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fdb_way

signoff-top: fdb-eco
	signoff run signoff/fdb.toml $(SIGNOFF_VARS) -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fdb
