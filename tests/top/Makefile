# ----------------------------------------------------------------------------
# Makefile    Build and run the top-level developer tests
# ----------------------------------------------------------------------------

ROOT    := $(abspath ../..)
BUILD   := $(ROOT)/build/top_rtl/test
# RTL=dir builds the benches on a copy of the RTL (mutants.sh gives one)
RTL     ?= $(ROOT)/rtl
ENGINE  ?= $(wildcard $(RTL)/fdb_engine_*.sv) $(RTL)/fdb_engine.sv
THREADS ?= 2
# CASE=name runs one case of the cases and order benches, none runs all
CASE    ?=

WAY_RTL := $(wildcard $(RTL)/way/*.sv)
TOP_RTL := $(addprefix $(RTL)/, \
             fdb_frontend.sv fdb_bcast.sv fdb_csr_stage.sv fdb_return.sv fdb_merge.sv fdb_station.sv \
             fdb_regport.sv fdb_regfile.sv fdb.sv)
MODELS  := $(ROOT)/tb/models/fakeram_256x128.v $(ROOT)/tb/models/fakeram_256x64.v $(ROOT)/tests/models/icg_cell.sv
VFLAGS  := --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style

# Each run writes its log beside the model and fails unless the bench
# printed BENCH PASS.
define bench_run
	cd $(ROOT) && $(1) > $(2); status=$$?; cat $(2); [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(2)
endef

.PHONY: all run cases order order-build mutants

all: run cases order

# The one-line faults that a case must catch, each on a copy of the RTL
mutants:
	BUILD=$(BUILD)/mutants THREADS=$(THREADS) ./mutants.sh

# ==============================================================================
# Through-bus, register port and register file
# ==============================================================================

run: $(BUILD)/Vfdb_top_tb $(BUILD)/regfile/Vfdb_regfile_tb
	$(call bench_run,$(BUILD)/Vfdb_top_tb,$(BUILD)/top.log)
	$(call bench_run,$(BUILD)/regfile/Vfdb_regfile_tb,$(BUILD)/regfile.log)

$(BUILD)/Vfdb_top_tb: fdb_top_tb.sv $(RTL)/fdb_top_pkg.sv $(WAY_RTL) $(TOP_RTL) $(ENGINE) $(MODELS)
	@mkdir -p $(BUILD)
	verilator $(VFLAGS) --top-module fdb_top_tb --Mdir $(BUILD) -o Vfdb_top_tb \
	  $(RTL)/fdb_top_pkg.sv $(WAY_RTL) $(ENGINE) $(TOP_RTL) $(MODELS) fdb_top_tb.sv

$(BUILD)/regfile/Vfdb_regfile_tb: fdb_regfile_tb.sv $(RTL)/fdb_regfile.sv $(RTL)/way/fdb_clock_gate.sv
	@mkdir -p $(BUILD)/regfile
	verilator $(VFLAGS) --top-module fdb_regfile_tb --Mdir $(BUILD)/regfile -o Vfdb_regfile_tb \
	  $(RTL)/fdb_regfile.sv $(RTL)/way/fdb_clock_gate.sv $(ROOT)/tests/models/icg_cell.sv fdb_regfile_tb.sv

# ==============================================================================
# Core reset and slot read cases
# ==============================================================================

cases: $(BUILD)/cases/Vfdb_cases_tb
	$(call bench_run,$(BUILD)/cases/Vfdb_cases_tb $(if $(CASE),+case=$(CASE)),$(BUILD)/cases.log)

$(BUILD)/cases/Vfdb_cases_tb: fdb_cases_tb.sv $(ROOT)/tb/fdb_tb_pkg.sv $(RTL)/fdb_top_pkg.sv $(WAY_RTL) $(TOP_RTL) $(ENGINE) $(MODELS)
	@mkdir -p $(BUILD)/cases
	verilator $(VFLAGS) --top-module fdb_cases_tb --Mdir $(BUILD)/cases -o Vfdb_cases_tb \
	  $(RTL)/fdb_top_pkg.sv $(ROOT)/tb/fdb_tb_pkg.sv $(WAY_RTL) $(ENGINE) $(TOP_RTL) $(MODELS) fdb_cases_tb.sv

# ==============================================================================
# Journal order
# ==============================================================================

# Its C++ is compiled at -O2, which halves the run time against the default.
order: $(BUILD)/order/Vfdb_order_tb
	$(call bench_run,$(BUILD)/order/Vfdb_order_tb $(if $(CASE),+case=$(CASE)),$(BUILD)/order.log)

order-build: $(BUILD)/order/Vfdb_order_tb

$(BUILD)/order/Vfdb_order_tb: fdb_order_tb.sv $(ROOT)/tb/fdb_tb_pkg.sv $(RTL)/fdb_top_pkg.sv $(WAY_RTL) $(TOP_RTL) $(ENGINE) $(MODELS)
	@mkdir -p $(BUILD)/order
	verilator $(VFLAGS) -MAKEFLAGS OPT_FAST=-O2 --top-module fdb_order_tb --Mdir $(BUILD)/order -o Vfdb_order_tb \
	  $(RTL)/fdb_top_pkg.sv $(ROOT)/tb/fdb_tb_pkg.sv $(WAY_RTL) $(ENGINE) $(TOP_RTL) $(MODELS) fdb_order_tb.sv
