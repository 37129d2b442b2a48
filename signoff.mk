# ------------------------------------------------------------------------------
# signoff.mk    Whole sign-off of both levels and the own checks
# ------------------------------------------------------------------------------

# Each step is a make of its own, because the top's flow picks the
# partition's views (or the plan) when its make starts. Each run gets a
# folder of its own, because a run empties its folder.
#
# FDB_RELEASE picks what is signed off:
#   1.2   release 1.1's databases with ECO 1 applied (stage 8_eco1), signed
#         off by the ECO configurations
#   1.1   release 1.1's databases (stage 7_eco), signed off by the frozen
#         design's configurations
FDB_RELEASE ?= 1.2

SIGNOFF_OUT := build/signoff
# Flags for both runs, such as --record or --release
SIGNOFF_FLAGS ?=
# Cores: the partition's run shares the machine with the top's layout
SIGNOFF_WAY_JOBS ?= 6
SIGNOFF_TOP_JOBS ?= 14

.PHONY: signoff signoff-way signoff-top signoff-way-eco1 signoff-top-eco1

ifeq ($(FDB_RELEASE),1.1)
# The partition's sign-off runs beside the top's layout, and the top's run
# comes after both, since its levels check reads the partition's run. Each
# level goes through its ECO stage before sign-off, and the partition's views
# are written from the ECO stage's database.
signoff:
	$(MAKE) --no-print-directory fdb_way-eco fdb_way-views
	$(MAKE) --no-print-directory -j2 signoff-way fdb-eco
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory fdb-checks
else ifeq ($(FDB_RELEASE),1.2)
# Release 1.1's databases first, the top's on release 1.1's partition views.
# The partition's ECO, its views and its sign-off go beside the top's
# layout, then the top's ECO and its sign-off, which reads the partition's
# run. The own checks read the ECO stage of both levels.
signoff:
	$(MAKE) --no-print-directory fdb_way-eco fdb_way-views
	$(MAKE) --no-print-directory -j2 fdb-eco signoff-way-eco1
	$(MAKE) --no-print-directory fdb-eco1
	$(MAKE) --no-print-directory signoff-top-eco1
	$(MAKE) --no-print-directory fdb-checks FDB_CHECK_STAGE=8_eco1 FDB_CHECK_VIEWS=$(ECO_WAY_VIEWS) \
	  FDB_CHECK_SO_TOP=$(SIGNOFF_OUT)/fdb_eco FDB_CHECK_SO_WAY=$(SIGNOFF_OUT)/fdb_way_eco \
	  FDB_CHECK_CONFIG_TOP=fdb_eco FDB_CHECK_CONFIG_WAY=fdb_way_eco
else
$(error FDB_RELEASE is '$(FDB_RELEASE)'; the releases built here are 1.1 and 1.2)
endif

signoff-way: fdb_way-eco fdb_way-views
	signoff run signoff/fdb_way.toml $(SIGNOFF_VARS) -j $(SIGNOFF_WAY_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fdb_way

signoff-top: fdb-eco
	signoff run signoff/fdb.toml $(SIGNOFF_VARS) -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fdb

signoff-way-eco1: fdb_way-eco1 fdb_way-eco1-views
	signoff run signoff/fdb_way_eco.toml $(SIGNOFF_VARS) -j $(SIGNOFF_WAY_JOBS) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_OUT)/fdb_way_eco

signoff-top-eco1: fdb-eco1
	signoff run signoff/fdb_eco.toml $(SIGNOFF_VARS) -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fdb_eco
