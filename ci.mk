# ------------------------------------------------------------------------------
# ci.mk    The ci target: every check, one line per step
# ------------------------------------------------------------------------------

comma      := ,
CI_BUILD   := build/ci
CI_THREADS ?= 4
# Synthesis and layout keep their own pinned thread counts (8), at which the
# recorded runs were made, so that CI rebuilds the same layouts.
CI_MAKE    := $(MAKE) --no-print-directory -j1 EQ_THREADS=$(CI_THREADS)
CI_SIGNOFF = signoff run $(SIGNOFF_VARS) -j $(CI_THREADS)

# The top's own CI target once level.mk has one, else its flow through
# detailed routing on the partition's built views.
CI_TOP_TARGET := $(firstword $(filter ci-top ci-fdb,$(shell sed -n 's/^\(ci-[a-z_]*\):.*/\1/p' flow/fdb/level.mk)))
CI_TOP_CHECKS := sdc$(comma)constrained$(comma)exceptions$(comma)placement$(comma)macros$(comma)grid$(comma)routing$(comma)slack
# The top goes as far as it can. A flow that stops short of a routed layout
# passes only while tb/pending lists the top's routing as open.
CI_TOP_LAYOUT  = $(CI_MAKE) fdb-eco && \
                   $(CI_SIGNOFF) signoff/fdb.toml --only $(CI_TOP_CHECKS) --out $(CI_BUILD)/so_fdb_layout
CI_TOP_OPEN    = { echo "ci: the top's flow stopped short of a routed layout"; \
                   grep '^fdb:routing ' tb/pending; }
CI_TOP_FLOW    = $(if $(CI_TOP_TARGET),$(CI_MAKE) $(CI_TOP_TARGET),$(CI_MAKE) fdb_way-views && \
                   { $(CI_TOP_LAYOUT) || { [ ! -f $(FDB_RESULTS)/5_route.odb ] && $(CI_TOP_OPEN); }; })

CI_CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CI_SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

CI_STEPS := ci-signoff-way ci-signoff-top ci-model ci-units ci-units-gating ci-layout-way ci-layout-top \
            ci-early-way ci-early-top ci-targets-way ci-targets-top ci-equiv-way ci-equiv-top

.PHONY: ci $(CI_STEPS)

# Each step runs in a make of its own, so that it sees what the steps before
# it built (the partition's views, for one).
#
# $(call ci_step,NAME,COMMAND): runs the command with its output in
# build/ci/NAME.log and prints the step's verdict and time; fails with it.
define ci_step
	@mkdir -p $(CI_BUILD)/steps; start=$$(date +%s); \
	if ( $(2) ) > $(CI_BUILD)/$(1).log 2>&1 < /dev/null; then verdict=PASS; else verdict=FAIL; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	printf '%-18s %s %4d:%02d\n' $(1) $$verdict $$((seconds / 60)) $$((seconds % 60)) | tee $(CI_BUILD)/steps/$(1); \
	if [ $$verdict = FAIL ]; then tail -5 $(CI_BUILD)/$(1).log | sed 's/^/    /'; fi; \
	[ $$verdict = PASS ]
endef

ci:
	@rm -rf $(CI_BUILD)/steps
	@mkdir -p $(CI_BUILD)/steps
	@for step in $(CI_STEPS); do $(MAKE) --no-print-directory -j1 $$step || true; done
	@for step in $(patsubst ci-%,%,$(CI_STEPS)); do \
	  [ -f $(CI_BUILD)/steps/$$step ] || printf '%-18s FAIL (did not run)\n' $$step | tee $(CI_BUILD)/steps/$$step; \
	done
	@passed=$$(cat $(CI_BUILD)/steps/* | grep -c ' PASS '); \
	failed=$$(cat $(CI_BUILD)/steps/* | grep -c ' FAIL'); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ==============================================================================
# Sign-off of the design and the benches
# ==============================================================================

ci-signoff-way:
	$(call ci_step,signoff-way,$(CI_SIGNOFF) signoff/fdb_way.toml --only lock$(comma)design$(comma)bench --out $(CI_BUILD)/so_fdb_way)

ci-signoff-top:
	$(call ci_step,signoff-top,$(CI_SIGNOFF) signoff/fdb.toml --only lock$(comma)design$(comma)bench$(comma)mutants --out $(CI_BUILD)/so_fdb)

ci-model:
	$(call ci_step,model,python3 model/test_model.py)

# The partition's and the engine's unit benches, and the top-level developer
# tests: the through-bus and register port, the cases of the register port
# over rst_n and of READ_SLOT, and the journal order, then the one-line
# faults of the RTL that the developer cases must catch.
ci-units:
	$(call ci_step,units,OUT=$(CI_BUILD)/way tests/way/run.sh && \
	  OUT=$(CI_BUILD)/engine tests/engine/run.sh && \
	  $(MAKE) --no-print-directory -C tests/top all THREADS=$(CI_THREADS) BUILD=$(ROOT)/$(CI_BUILD)/top && \
	  $(MAKE) --no-print-directory -C tests/top mutants THREADS=$(CI_THREADS) BUILD=$(ROOT)/$(CI_BUILD)/top)

# The clock gates' own benches, and the same benches on copies of the RTL
# with broken gates, every one of which they must catch; then every gate's
# edge count over the workload against its reference, and a top gate stuck
# open, which that comparison must catch.
ci-units-gating:
	$(call ci_step,units-gating,OUT=$(CI_BUILD)/gating tests/gating/run.sh && \
	  OUT=$(CI_BUILD)/gating MUTANT=all tests/gating/run.sh --expect-fail && \
	  tests/power/run.sh --check && MUTANT=top_stuck_enable tests/power/run.sh --expect-fail)

# ==============================================================================
# Layout
# ==============================================================================

ci-layout-way:
	$(call ci_step,layout-way,$(CI_MAKE) ci-way)

ci-layout-top:
	$(call ci_step,layout-top,$(CI_TOP_FLOW))

# Each level's placed DEF, written from its placed database; the top's
# synthesized netlist where its flow did not reach placement.
CI_WAY_PLACED = $(WAY_RESULTS)/3_place.def
CI_TOP_PLACED = $(FDB_RESULTS)/3_place.def
CI_PLACED_DEF = [ ! -f $(1:.def=.odb) ] || $(CI_MAKE) $(1)

ci-early-way:
	$(call ci_step,early-way,$(call CI_PLACED_DEF,$(CI_WAY_PLACED)) && \
	  $(CI_SIGNOFF) signoff/fdb_way.toml --early $(CI_WAY_PLACED) --out $(CI_BUILD)/early_fdb_way)

ci-early-top:
	$(call ci_step,early-top,$(call CI_PLACED_DEF,$(CI_TOP_PLACED)) && \
	  design=$(CI_TOP_PLACED); [ -f $$design ] || design=$(FDB_NETLIST); \
	  $(CI_SIGNOFF) signoff/fdb.toml --early $$design $(FDB_EARLY_VIEWS) --out $(CI_BUILD)/early_fdb)

ci-targets-way:
	$(call ci_step,targets-way,$(call CI_PLACED_DEF,$(CI_WAY_PLACED)) && \
	  python3 scripts/check_targets.py --level fdb_way --def $(CI_WAY_PLACED) \
	  $(addprefix --lef ,$(CI_CELL_LEFS) $(CI_SRAM_LEFS)))

ci-targets-top:
	$(call ci_step,targets-top,$(call CI_PLACED_DEF,$(CI_TOP_PLACED)) && \
	  python3 scripts/check_targets.py --level fdb --def $(CI_TOP_PLACED) \
	  $(addprefix --lef ,$(CI_CELL_LEFS) $(FDB_WAY_VIEWS)/fdb_way.lef))

# ==============================================================================
# Equivalence
# ==============================================================================

ci-equiv-way:
	$(call ci_step,equiv-way,$(CI_MAKE) fdb_way-eqcheck)

ci-equiv-top:
	$(call ci_step,equiv-top,$(CI_MAKE) fdb-eqcheck)
