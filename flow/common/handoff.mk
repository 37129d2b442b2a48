# ------------------------------------------------------------------------------
# handoff.mk    Hand-off views of both levels for chip integration
# ------------------------------------------------------------------------------

# make handoff [HANDOFF_BUILD=FOLDER] [HANDOFF_OUT=FOLDER]
#
# HANDOFF_BUILD holds the flow's fdb_way/ and fdb/ folders. The routed
# databases are read as they stand, and no layout stage is run from here.
# They are named by their absolute paths, which no rule of the layout flow
# matches, so that make never rebuilds them on a stale time stamp.

HANDOFF_BUILD   ?= build
HANDOFF_OUT     ?= build/handoff
HANDOFF_THREADS ?= 4

# Sign-off judges the ECO stage's copy of the final layout, so it is the one
# handed on.
HANDOFF_STAGE ?= 7_eco

HANDOFF_CORNERS := WC TC BC
HANDOFF_MODES   := func shift

handoff_results = $(HANDOFF_BUILD)/$(1)/results/asap7/$(1)/base

# $(call handoff_libs,LEVEL,CORNER): the kit's cells at the corner, and the
# SRAMs' typical views (the kit has no other) or the partition's own view.
handoff_libs = $(call fdb_corner_libs,$(FDB_KIT_CORNER_$(2))) \
  $(if $(filter fdb_way,$(1)),$(FDB_SRAM_LIBS),$(HANDOFF_OUT)/fdb_way/fdb_way_$(2).lib)

.PHONY: handoff handoff-fdb_way handoff-fdb
handoff: handoff-fdb_way handoff-fdb

# ==============================================================================
# Views of one level
# ==============================================================================

# $(call handoff_level,LEVEL,PARTITIONS,BUMP_LAYER)
define handoff_level
HANDOFF_$(1) := $(HANDOFF_OUT)/$(1)
HANDOFF_DB_$(1) := $(abspath $(call handoff_results,$(1))/$(HANDOFF_STAGE).odb)

handoff-$(1): $$(HANDOFF_$(1))/$(1).gds $$(HANDOFF_$(1))/$(1).lef \
  $$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_$(1))/$(1)_$$(corner).lib) \
  $$(HANDOFF_$(1))/$(1).v $$(foreach mode,$(HANDOFF_MODES),$$(HANDOFF_$(1))/$(1).$$(mode).sdc) \
  $$(foreach mode,$(HANDOFF_MODES),$$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_$(1))/reports/$(1).$$(mode).$$(corner).txt)) \
  $$(foreach mode,$(HANDOFF_MODES),$$(foreach corner,WC BC,$$(HANDOFF_$(1))/reports/standalone/$(1).$$(mode).$$(corner).txt))

$$(HANDOFF_$(1))/%: THREADS = $(HANDOFF_THREADS)

# Layout, with the partitions' and macros' own layouts put in
$$(HANDOFF_$(1))/$(1).gds: $$(HANDOFF_DB_$(1)) flow/common/handoff_gds.py $(foreach part,$(2),$(HANDOFF_OUT)/$(part)/$(part).gds)
	@mkdir -p $$(@D)/logs
	@echo "handoff: $$@"
	@python3 flow/common/handoff_gds.py --top $(1) --gds $(call handoff_results,$(1))/$(HANDOFF_STAGE).gds \
	  $(foreach part,$(2),--macro $(HANDOFF_OUT)/$(part)/$(part).gds) --black-box 'fakeram_*' \
	  --out $$@ > $$(@D)/logs/gds.log 2>&1 || (tail $$(@D)/logs/gds.log; rm -f $$@; exit 1)
	@cat $$(@D)/logs/gds.log

# Timing views, one corner a session, from the functional constraints
# without the input driver, whose delay the model would count into every
# arc. Scan enable and scan inputs are left free as in layout, so that the
# model also holds the shift paths.
$$(HANDOFF_$(1))/logs/liberty.sdc: constraints/$(1).func.sdc flow/$(1)/flow.sdc \
    $(wildcard constraints/outline-$(FDB_OUTLINE)/$(1).sdc)
	@mkdir -p $$(@D)
	@sed '/set_driving_cell/d' constraints/$(1).func.sdc > $$@
	@$(if $(wildcard constraints/outline-$(FDB_OUTLINE)/$(1).sdc),cat constraints/outline-$(FDB_OUTLINE)/$(1).sdc >> $$@,true)
	@sed -n '/^unset_case_analysis/p' flow/$(1)/flow.sdc >> $$@
	@! grep -n set_driving_cell $$@

$$(HANDOFF_$(1))/$(1)_%.lib: $$(HANDOFF_DB_$(1)) $$(HANDOFF_$(1))/logs/liberty.sdc \
    flow/common/views.tcl flow/common/cuts.tcl $(foreach part,$(2),$(HANDOFF_OUT)/$(part)/$(part)_%.lib)
	@echo "handoff: $$@"
	@VIEWS_DB=$$(HANDOFF_DB_$(1)) VIEWS_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	VIEWS_LIBS='$$(call handoff_libs,$(1),$$*)' VIEWS_CORNER=$$* VIEWS_SDC=$$(HANDOFF_$(1))/logs/liberty.sdc \
	VIEWS_OUT=$$(@D) VIEWS_NAME=$(1) FDB_ROOT=$(ROOT) \
	  $$(PNR_RUN) flow/common/views.tcl > $$(@D)/logs/views_$$*.log 2>&1 || \
	  (tail $$(@D)/logs/views_$$*.log; rm -f $$@; exit 1)

$$(HANDOFF_$(1))/$(1)_WC.spef: $$(HANDOFF_$(1))/$(1)_WC.lib
$$(HANDOFF_$(1))/$(1)_TC.spef: $$(HANDOFF_$(1))/$(1)_TC.lib
$$(HANDOFF_$(1))/$(1)_BC.spef: $$(HANDOFF_$(1))/$(1)_BC.lib

# The slow corner's session writes the abstract LEF. Where the supplies come
# from bumps, a session of its own writes it again with the bump straps as
# supply pins.
ifeq ($(3),)
$$(HANDOFF_$(1))/$(1).lef: $$(HANDOFF_$(1))/$(1)_WC.lib
else
$$(HANDOFF_$(1))/$(1).lef: $$(HANDOFF_$(1))/$(1)_WC.lib flow/common/handoff_lef.tcl
	@echo "handoff: $$@"
	@HANDOFF_DB=$$(HANDOFF_DB_$(1)) HANDOFF_SUPPLY_LAYER=$(3) HANDOFF_LEF=$$@ \
	  $$(PNR_RUN) flow/common/handoff_lef.tcl > $$(@D)/logs/lef.log 2>&1 || \
	  (tail $$(@D)/logs/lef.log; rm -f $$@; exit 1)
	@grep "^handoff_lef" $$(@D)/logs/lef.log
endif

# Netlists, with and without supplies
$$(HANDOFF_$(1))/$(1).v: $$(HANDOFF_DB_$(1)) flow/common/handoff_netlist.tcl
	@mkdir -p $$(@D)/logs
	@echo "handoff: $$@"
	@HANDOFF_DB=$$(HANDOFF_DB_$(1)) HANDOFF_NETLIST=$$@ HANDOFF_SUPPLY_NETLIST=$$(@D)/$(1)_pg.v \
	  $$(PNR_RUN) flow/common/handoff_netlist.tcl > $$(@D)/logs/netlist.log 2>&1 || \
	  (tail $$(@D)/logs/netlist.log; rm -f $$@; exit 1)

# Stand-alone SDC of each mode, its max delays from a session at the slow
# corner and its min delays from one at the fast corner. It must neither
# source nor call the sign-off command's arrival helper, which the chip team
# does not have. Nor may it hold scan_en at 1 on the port, because OpenSTA
# with the kit's Liberty passes no clock edge through a gate whose SE is
# held at 1. Shift holds the scan flops' SE pins instead.
$$(HANDOFF_$(1))/logs/$(1).%.sdc: $$(HANDOFF_DB_$(1)) $$(HANDOFF_$(1))/$(1)_WC.lib $$(HANDOFF_$(1))/$(1)_BC.lib \
    flow/common/handoff_sdc.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc
	@mkdir -p $$(@D)
	@echo "handoff: $$@"
	@corner=$$(lastword $$(subst ., ,$$*)); mode=$$(firstword $$(subst ., ,$$*)); \
	case $$$$corner in WC) libs='$$(call handoff_libs,$(1),WC)';; BC) libs='$$(call handoff_libs,$(1),BC)';; esac; \
	HANDOFF_DB=$$(HANDOFF_DB_$(1)) HANDOFF_SDC=constraints/$(1).$$$$mode.sdc \
	HANDOFF_SPEF=$$(HANDOFF_$(1))/$(1)_$$$$corner.spef HANDOFF_LIBS="$$$$libs" HANDOFF_CORNER=$$$$corner \
	HANDOFF_NAME=$(1) HANDOFF_MODE=$$$$mode HANDOFF_SDC_OUT=$$@ \
	  $$(PNR_RUN) flow/common/handoff_sdc.tcl > $$(@D)/sdc_$$*.log 2>&1 || \
	  (tail $$(@D)/sdc_$$*.log; rm -f $$@; exit 1)

$$(HANDOFF_$(1))/$(1).%.sdc: $$(HANDOFF_$(1))/logs/$(1).%.WC.sdc $$(HANDOFF_$(1))/logs/$(1).%.BC.sdc
	@grep -v -E '^set_(input|output)_delay .* -min ' $$(word 1,$$^) > $$@.tmp
	@grep -E '^set_(input|output)_delay .* -min ' $$(word 2,$$^) >> $$@.tmp
	@if grep -n -E 'sdc\.tcl|at_mean_arrival|mean_clock_arrival|clock_arrival|reference_pin|^ *source ' $$@.tmp; then \
	  echo "handoff: $$@ still relies on the arrival helper"; exit 1; fi
	@if grep -n -E '^set_case_analysis 1 \[get_ports \{?scan_en\}?\]' $$@.tmp; then \
	  echo "handoff: $$@ holds scan_en at 1 on the port, which stops every clock gate"; exit 1; fi
	@mv $$@.tmp $$@
	@echo "handoff: $$@, $$$$(grep -c -E '^set_(input|output)_delay' $$@) port delays," \
	  "$$$$(grep -c -E '^set_case_analysis .*\[get_pins' $$@) pins held"

# Timing reports of each mode and corner, on the committed constraints as
# sign-off reads them
$$(HANDOFF_$(1))/reports/$(1).%.txt: $$(HANDOFF_DB_$(1)) flow/common/handoff_timing.tcl \
    $$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_$(1))/$(1)_$$(corner).lib)
	@mkdir -p $$(@D)
	@echo "handoff: $$@"
	@corner=$$(lastword $$(subst ., ,$$*)); mode=$$(firstword $$(subst ., ,$$*)); \
	case $$$$corner in WC) libs='$$(call handoff_libs,$(1),WC)';; TC) libs='$$(call handoff_libs,$(1),TC)';; \
	  BC) libs='$$(call handoff_libs,$(1),BC)';; esac; \
	HANDOFF_DB=$$(HANDOFF_DB_$(1)) HANDOFF_SDC=constraints/$(1).$$$$mode.sdc \
	HANDOFF_SPEF=$$(HANDOFF_$(1))/$(1)_$$$$corner.spef HANDOFF_LIBS="$$$$libs" \
	HANDOFF_REPORT=$$@ HANDOFF_LABEL="$(1) $$$$mode $$$$corner" \
	  $$(PNR_RUN) flow/common/handoff_timing.tcl > $$(@D)/$(1).$$*.log 2>&1 || \
	  (tail $$(@D)/$(1).$$*.log; rm -f $$@; exit 1)
	@sed -n '/^summary/,/^$$$$/p' $$@

# The same reports from the stand-alone SDC, in sessions without the helper,
# setup at the slow corner and hold at the fast one, where its port delays
# hold
$$(HANDOFF_$(1))/reports/standalone/$(1).%.txt: $$(HANDOFF_DB_$(1)) flow/common/handoff_timing.tcl \
    $$(foreach mode,$(HANDOFF_MODES),$$(HANDOFF_$(1))/$(1).$$(mode).sdc)
	@mkdir -p $$(@D)
	@echo "handoff: $$@"
	@corner=$$(lastword $$(subst ., ,$$*)); mode=$$(firstword $$(subst ., ,$$*)); \
	case $$$$corner in WC) libs='$$(call handoff_libs,$(1),WC)'; delays=max;; \
	  BC) libs='$$(call handoff_libs,$(1),BC)'; delays=min;; esac; \
	HANDOFF_DB=$$(HANDOFF_DB_$(1)) HANDOFF_SDC=$$(HANDOFF_$(1))/$(1).$$$$mode.sdc HANDOFF_DELAYS=$$$$delays \
	HANDOFF_SPEF=$$(HANDOFF_$(1))/$(1)_$$$$corner.spef HANDOFF_LIBS="$$$$libs" \
	HANDOFF_REPORT=$$@ HANDOFF_LABEL="$(1) $$$$mode $$$$corner, stand-alone SDC" \
	  $$(PNR_RUN) flow/common/handoff_timing.tcl > $$(@D)/$(1).$$*.log 2>&1 || \
	  (tail $$(@D)/$(1).$$*.log; rm -f $$@; exit 1)
endef

$(eval $(call handoff_level,fdb_way,))
$(eval $(call handoff_level,fdb,fdb_way,M9))

.SECONDARY: $(foreach level,fdb_way fdb,$(foreach mode,$(HANDOFF_MODES),\
  $(HANDOFF_OUT)/$(level)/logs/$(level).$(mode).WC.sdc $(HANDOFF_OUT)/$(level)/logs/$(level).$(mode).BC.sdc))

# ==============================================================================
# Flat timing of the top
# ==============================================================================

# The project's own check, on the same routed layouts, with its logs in the
# hand-off reports.
handoff-fdb: $(HANDOFF_OUT)/fdb/reports/flat_BC.log

$(HANDOFF_OUT)/fdb/reports/flat_BC.log: $(HANDOFF_DB_fdb) $(HANDOFF_DB_fdb_way) scripts/flat_timing.tcl
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory fdb-check-flat FDB_CHECKS=$(@D) FDB_CHECK_STAGE=$(HANDOFF_STAGE) \
	  FDB_RESULTS=$(call handoff_results,fdb) FDB_WAY_RESULTS=$(call handoff_results,fdb_way) || \
	  (rm -f $@; exit 1)
