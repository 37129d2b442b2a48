# ----------------------------------------------------------------------------
# Makefile    Build and run the top-level developer test
# ----------------------------------------------------------------------------

ROOT    := $(abspath ../..)
BUILD   := $(ROOT)/build/top_rtl/test
ENGINE  ?= $(wildcard $(ROOT)/rtl/fdb_engine_*.sv) $(ROOT)/rtl/fdb_engine.sv
THREADS ?= 2

WAY_RTL := $(wildcard $(ROOT)/rtl/way/*.sv)
TOP_RTL := $(addprefix $(ROOT)/rtl/, \
             fdb_frontend.sv fdb_bcast.sv fdb_csr_stage.sv fdb_return.sv fdb_merge.sv fdb_station.sv \
             fdb_regport.sv fdb_regfile.sv fdb.sv)
MODELS  := $(ROOT)/tb/models/fakeram_256x128.v $(ROOT)/tb/models/fakeram_256x64.v $(ROOT)/tests/models/icg_cell.sv

CASE    ?=

run: $(BUILD)/Vfdb_top_tb $(BUILD)/regfile/Vfdb_regfile_tb
	cd $(ROOT) && $(BUILD)/Vfdb_top_tb
	cd $(ROOT) && $(BUILD)/regfile/Vfdb_regfile_tb

$(BUILD)/Vfdb_top_tb: fdb_top_tb.sv $(ROOT)/rtl/fdb_top_pkg.sv $(WAY_RTL) $(TOP_RTL) $(ENGINE) $(MODELS)
	@mkdir -p $(BUILD)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module fdb_top_tb --Mdir $(BUILD) -o Vfdb_top_tb \
	  $(ROOT)/rtl/fdb_top_pkg.sv $(WAY_RTL) $(ENGINE) $(TOP_RTL) $(MODELS) fdb_top_tb.sv

$(BUILD)/regfile/Vfdb_regfile_tb: fdb_regfile_tb.sv $(ROOT)/rtl/fdb_regfile.sv $(ROOT)/rtl/way/fdb_clock_gate.sv
	@mkdir -p $(BUILD)/regfile
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module fdb_regfile_tb --Mdir $(BUILD)/regfile -o Vfdb_regfile_tb \
	  $(ROOT)/rtl/fdb_regfile.sv $(ROOT)/rtl/way/fdb_clock_gate.sv $(ROOT)/tests/models/icg_cell.sv fdb_regfile_tb.sv

cases: $(BUILD)/cases/Vfdb_cases_tb
	cd $(ROOT) && $(BUILD)/cases/Vfdb_cases_tb $(if $(CASE),+case=$(CASE))

$(BUILD)/cases/Vfdb_cases_tb: fdb_cases_tb.sv $(ROOT)/tb/fdb_tb_pkg.sv $(ROOT)/rtl/fdb_top_pkg.sv $(WAY_RTL) $(TOP_RTL) $(ENGINE) $(MODELS)
	@mkdir -p $(BUILD)/cases
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module fdb_cases_tb --Mdir $(BUILD)/cases -o Vfdb_cases_tb \
	  $(ROOT)/rtl/fdb_top_pkg.sv $(ROOT)/tb/fdb_tb_pkg.sv $(WAY_RTL) $(ENGINE) $(TOP_RTL) $(MODELS) fdb_cases_tb.sv

.PHONY: run cases
