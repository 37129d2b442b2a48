# ------------------------------------------------------------------------------
# outline.mk    The block's outline, chosen by FDB_OUTLINE
# ------------------------------------------------------------------------------

# 1.1   about twice as wide as tall: die 906 x 451.5 um, partition
#       216.7 x 170.64 um (77 groups of eight rows in its core)
# 1.0   release 1.0 (commit bfc128e): die 840 x 500 um, partition
#       200.5 x 185.8 um
#
# The floorplans, the bump list, the partition's feedthrough budget and the
# sign-off configurations follow the choice. The netlists do not.
FDB_OUTLINE ?= 1.1
export FDB_OUTLINE

ifeq ($(FDB_OUTLINE),1.0)
# The plan's die is 430 um tall, but its 48 um spine does not route (runs
# record, runs 4 to 8); the 500 um die of run 9 gives the spine 118 um and
# routes.
WAY_OUTLINE_ARGS :=
FDB_OUTLINE_ARGS := --die-height 500
else ifeq ($(FDB_OUTLINE),1.1)
# Partition aspect 1.27 gives a core of 212.6 x 166.32 um. The die keeps
# release 1.0's edge and station channels (5 um, 7 + 14 + 7 um) and gives the
# spine 100 um. The west block reaches the first station channel.
WAY_OUTLINE_ARGS := --aspect 1.27
FDB_OUTLINE_ARGS := --die-width 906 --die-height 451.5 --west-end 221.4
else
$(error FDB_OUTLINE is '$(FDB_OUTLINE)'; the outlines are 1.0 and 1.1)
endif

SIGNOFF_VARS := -D outline=$(FDB_OUTLINE)

# $(call outline_args,FILE,ARGS): keeps FILE holding ARGS, rewriting it only
# when they change, so that a floorplan is made again on another outline.
define outline_args
	@mkdir -p $(dir $(1))
	@echo '$(2)' | cmp -s - $(1) || echo '$(2)' > $(1)
endef

.PHONY: outline-force
outline-force:
