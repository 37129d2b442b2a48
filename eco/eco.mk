# ------------------------------------------------------------------------------
# eco.mk    Patched sources of ECO 1
# ------------------------------------------------------------------------------

# The frozen RTL, testbench and model stay as they are; ECO 1 works on a copy
# with the patches of eco/ applied. Files whose content did not change keep
# their dates, so that nothing downstream is redone for a new copy alone.
ECO_SRC     := build/eco/src
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_ORIGINS := $(wildcard rtl/*.sv rtl/way/*.sv tb/*.sv tb/models/*.v model/*.py tests/cases/*)

.PHONY: eco-src
eco-src: $(ECO_SRC)/.applied

$(ECO_SRC)/.applied: $(ECO_PATCHES) $(ECO_ORIGINS) eco/eco.mk
	rm -rf build/eco/staging
	mkdir -p build/eco/staging $(ECO_SRC)
	cp -r rtl tb model build/eco/staging/
	mkdir -p build/eco/staging/tests
	cp -r tests/cases build/eco/staging/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d build/eco/staging < $$patch || exit 1; \
	done
	rsync -rc --delete --exclude __pycache__ build/eco/staging/ $(ECO_SRC)/
	rm -rf build/eco/staging
	touch $@

# A patched file is made by the copy above.
$(ECO_SRC)/%: $(ECO_SRC)/.applied ;

# ==============================================================================
# Synthesis of the patched RTL
# ==============================================================================

# Each level's reference for ECO 1, with the frozen design's synthesis
# settings. The top takes the partition's release 1.1 views, whose pins the
# ECO keeps.
ECO_WAY_NETLIST := build/eco/fdb_way/synth/fdb_way.v
ECO_FDB_NETLIST := build/eco/fdb/synth/fdb.v
ECO_WAY_RTL     := $(addprefix $(ECO_SRC)/,$(WAY_RTL))
ECO_FDB_RTL     := $(addprefix $(ECO_SRC)/,$(FDB_RTL))

.PHONY: eco-synth
eco-synth: $(ECO_WAY_NETLIST) $(ECO_FDB_NETLIST)

$(ECO_WAY_NETLIST): $(ECO_WAY_RTL) $(WAY_SDC) $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	SYNTH_TOP=fdb_way SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D) SYNTH_RTL='$(ECO_WAY_RTL)' \
	SYNTH_SDC=$(WAY_SDC) SYNTH_LIBS='$(WAY_LIBS)' SYNTH_LEFS='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(WAY_LEFS)' \
	SYNTH_DONT_USE='$(DONT_USE)' \
	$(call run_synth,$(@D)/synth.log)

$(ECO_FDB_NETLIST): THREADS = $(FDB_THREADS)
$(ECO_FDB_NETLIST): $(ECO_FDB_RTL) $(FDB_SDC) $(SYNTH_SCRIPT) $(FDB_WAY_DEPS)
	@mkdir -p $(@D)
	SYNTH_TOP=fdb SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D) SYNTH_RTL='$(ECO_FDB_RTL)' \
	SYNTH_SDC=$(FDB_SDC) SYNTH_LIBS='$(FDB_LIBS)' SYNTH_LEFS='' SYNTH_DONT_USE='$(DONT_USE)' \
	$(call run_synth,$(@D)/synth.log)

# ==============================================================================
# Layout
# ==============================================================================

# The ECO stage reads release 1.1's databases (the stage 7_eco of each
# level) and writes 8_eco1. Its edits come from the patched synthesis and
# the registers that eco/LEVEL.cones lists.
orfs_eco1 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(ROOT)/flow/eco/orfs.mk \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(ROOT)/build/$(1) \
	ROOT=$(ROOT) FDB_ROOT=$(ROOT) $(PNR_ORFS_ARGS) DONT_USE_CELLS='$(DONT_USE)' $(2)


ECO_SCRIPTS   := $(addprefix flow/eco/,cones.py netlist.py eco1.tcl orfs.mk)

.PHONY: fdb_way-eco1 fdb-eco1
fdb_way-eco1: $(WAY_RESULTS)/8_eco1.gds $(WAY_RESULTS)/8_eco1.def

$(WAY_RESULTS)/8_eco1.odb: $(WAY_RESULTS)/7_eco.odb $(ECO_WAY_NETLIST) eco/fdb_way.cones $(ECO_SCRIPTS)
	python3 flow/eco/cones.py --netlist $(ECO_WAY_NETLIST) --cones eco/fdb_way.cones \
	  $(addprefix --lef ,$(WAY_LEFS)) --out build/eco/fdb_way/edits.tcl
	$(call orfs_eco1,fdb_way,do-fdb-eco1 ECO1_IN=7_eco ECO1_EDITS=$(ROOT)/build/eco/fdb_way/edits.tcl)

$(WAY_RESULTS)/8_eco1.def: $(WAY_RESULTS)/8_eco1.odb

$(WAY_RESULTS)/8_eco1.gds: $(WAY_RESULTS)/8_eco1.def
	$(call orfs_eco1,fdb_way,do-fdb-eco1-gds)

# The partition's views from its ECO database, each corner in a session of
# its own as for release 1.1's views.
ECO_WAY_VIEWS := build/fdb_way/views_eco1

.PHONY: fdb_way-eco1-views
fdb_way-eco1-views: $(ECO_WAY_VIEWS)/fdb_way.lef $(ECO_WAY_VIEWS)/fdb_way_WC.lib \
                    $(ECO_WAY_VIEWS)/fdb_way_TC.lib $(ECO_WAY_VIEWS)/fdb_way_BC.lib

$(ECO_WAY_VIEWS)/fdb_way_%.lib: $(WAY_RESULTS)/8_eco1.odb flow/common/views.tcl flow/common/cuts.tcl
	@mkdir -p $(@D)
	VIEWS_DB=$(WAY_RESULTS)/8_eco1.odb VIEWS_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	VIEWS_LIBS='$(WAY_VIEW_LIBS_$*)' VIEWS_CORNER=$* VIEWS_SDC=$(WAY_FLOW)/flow.sdc \
	VIEWS_OUT=$(@D) VIEWS_NAME=fdb_way FDB_ROOT=$(ROOT) VIEWS_WITHOUT_DRIVER=1 \
	  $(PNR_RUN) flow/common/views.tcl > $(@D)/fdb_way_$*.log 2>&1 || (tail $(@D)/fdb_way_$*.log; exit 1)

$(ECO_WAY_VIEWS)/fdb_way.lef: $(ECO_WAY_VIEWS)/fdb_way_WC.lib

# The top's GDS merge takes the partition's from beside its views.
$(ECO_WAY_VIEWS)/fdb_way.gds: $(WAY_RESULTS)/8_eco1.gds
	@mkdir -p $(@D)
	cp $< $@

# ==============================================================================
# Top level
# ==============================================================================

ECO_FDB_DEPS := $(addprefix $(ECO_WAY_VIEWS)/,fdb_way.lef fdb_way_WC.lib fdb_way_BC.lib fdb_way.gds)
ECO_FDB_ARGS := NUM_CORES=$(FDB_THREADS) FDB_WAY_DIR=$(ROOT)/$(ECO_WAY_VIEWS)

fdb-eco1: $(FDB_RESULTS)/8_eco1.gds $(FDB_RESULTS)/8_eco1.def

$(FDB_RESULTS)/8_eco1.odb: THREADS = $(FDB_THREADS)
$(FDB_RESULTS)/8_eco1.odb: $(FDB_RESULTS)/7_eco.odb $(ECO_FDB_NETLIST) eco/fdb.cones $(ECO_SCRIPTS) $(ECO_FDB_DEPS)
	python3 flow/eco/cones.py --netlist $(ECO_FDB_NETLIST) --cones eco/fdb.cones \
	  $(addprefix --lef ,$(FDB_CELL_LEFS) $(ECO_WAY_VIEWS)/fdb_way.lef) --out build/eco/fdb/edits.tcl
	$(call orfs_eco1,fdb,do-fdb-eco1 ECO1_IN=7_eco ECO1_EDITS=$(ROOT)/build/eco/fdb/edits.tcl $(ECO_FDB_ARGS))

$(FDB_RESULTS)/8_eco1.def: $(FDB_RESULTS)/8_eco1.odb

$(FDB_RESULTS)/8_eco1.gds: $(FDB_RESULTS)/8_eco1.def $(ECO_FDB_DEPS)
	$(call orfs_eco1,fdb,do-fdb-eco1-gds $(ECO_FDB_ARGS))
