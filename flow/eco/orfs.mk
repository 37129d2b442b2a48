# ------------------------------------------------------------------------------
# orfs.mk    Stock-flow targets of ECO 1, read after the stock Makefile
# ------------------------------------------------------------------------------

# make ... do-fdb-eco1 ECO1_IN=7_eco ECO1_EDITS=FILE: the patched cones into
# the routed database (eco1.tcl); do-fdb-eco1-gds streams its DEF.
.PHONY: do-fdb-eco1 do-fdb-eco1-gds
do-fdb-eco1:
	ECO1_OUT=$(RESULTS_DIR) $(OPENROAD_CMD) -no_splash $(ROOT)/flow/eco/eco1.tcl \
	  > $(LOG_DIR)/8_eco1.log 2>&1 || (tail $(LOG_DIR)/8_eco1.log; exit 1)
	@grep '^eco1:' $(LOG_DIR)/8_eco1.log

do-fdb-eco1-gds:
	$(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(RESULTS_DIR)/8_eco1.def -rd in_files="$(GDSOAS_FILES) $(WRAPPED_GDSOAS)" \
	  -rd seal_file="$(SEAL_GDSOAS)" -rd out_file=$(RESULTS_DIR)/8_eco1.gds \
	  -rd tech_file=$(OBJECTS_DIR)/klayout.lyt -rd layer_map=$(GDS_LAYER_MAP) \
	  -r $(UTILS_DIR)/def2stream.py > $(LOG_DIR)/8_eco1_gds.log 2>&1 || (tail $(LOG_DIR)/8_eco1_gds.log; exit 1)
