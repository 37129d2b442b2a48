# ------------------------------------------------------------------------------
# signoff.mk    Whole sign-off of both levels and the own checks
# ------------------------------------------------------------------------------

# The partition signs off first, since the top reads its views and its run.
# Each level goes through its ECO stage before sign-off, and the partition's
# views are written from the ECO stage's database. Each run gets a folder of
# its own, because a run empties its folder.

SIGNOFF_OUT := build/signoff
# Flags for both runs, such as -j 14 --record, or --release
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-way signoff-top

signoff: signoff-way signoff-top fdb-checks

signoff-way: fdb_way-eco fdb_way-views
	signoff run signoff/fdb_way.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fdb_way

signoff-top: signoff-way fdb-eco
	signoff run signoff/fdb.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fdb
