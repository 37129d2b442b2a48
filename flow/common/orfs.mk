# ------------------------------------------------------------------------------
# orfs.mk    Running the stock flow for one level
# ------------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# The platform's weak cells (*xp*, *x1p*) are barred family by family, so
# that the hold buffers HB*xp67 stay free for the SRAM inputs. Also barred:
# scan flops and clock gates (the flow places its own), the plain flop
# without a scan twin, falling-edge flops and latches.
WEAK_CELLS := $(foreach family,A F HA I M N O X,$(family)*xp*_ASAP7*) *x1p*_ASAP7*
DONT_USE   := $(WEAK_CELLS) SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# $(call orfs,LEVEL,TARGETS): run stock-flow targets in build/LEVEL.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(ROOT)/build/$(1) \
	ROOT=$(ROOT) FDB_ROOT=$(ROOT) $(PNR_ORFS_ARGS) DONT_USE_CELLS='$(DONT_USE)' $(2)

# $(call orfs_results,LEVEL): the level's stage databases.
orfs_results = build/$(1)/results/asap7/$(1)/base

# $(call eco_stage,LEVEL,ORFS ARGS): the ECO stage on the final database.
# Sign-off reads 7_eco.*, so the stage starts by copying the final files
# there, extracts them with sign-off's own parasitics, and repairs on those.
# With nothing to repair the copies stay; after an edit they are written
# anew and extracted again. 7_eco.odb comes last.
ECO_RC_OUT ?= build/signoff/$(1)_eco_rc

define eco_stage
	rm -f $(call orfs_results,$(1))/7_eco.*
	for ext in def gds v sdc; do cp $(call orfs_results,$(1))/6_final.$$ext $(call orfs_results,$(1))/7_eco.$$ext; done
	signoff run signoff/$(1).toml $(SIGNOFF_VARS) -j $(THREADS) --only parasitics --out $(ECO_RC_OUT)
	ls $(ECO_RC_OUT)/parasitics/SS.spef $(ECO_RC_OUT)/parasitics/FF.spef
	$(call orfs,$(1),do-fdb-eco $(2) ECO_IN=6_final ECO_LOG=7_eco ECO_RC=$(ROOT)/$(ECO_RC_OUT)/parasitics)
	if grep -q '^clean' $(call orfs_results,$(1))/7_eco.status; then \
	  cp $(call orfs_results,$(1))/6_final.odb $(call orfs_results,$(1))/7_eco.odb; \
	else \
	  grep '^edited' $(call orfs_results,$(1))/7_eco.status && \
	  $(call orfs,$(1),do-fdb-eco-gds $(2)) && \
	  signoff run signoff/$(1).toml $(SIGNOFF_VARS) -j $(THREADS) --only parasitics --out $(ECO_RC_OUT) && \
	  $(call orfs,$(1),do-fdb-eco $(2) ECO_IN=7_eco.edit ECO_LOG=7_eco_after ECO_REPORT=signoff \
	    ECO_RC=$(ROOT)/$(ECO_RC_OUT)/parasitics) && \
	  mv $(call orfs_results,$(1))/7_eco.edit.odb $(call orfs_results,$(1))/7_eco.odb; \
	fi
endef
