# ------------------------------------------------------------------------------
# Makefile    Astrakhan-FDB synthesis, layout and sign-off
# ------------------------------------------------------------------------------
#
# Each level (fdb_way, fdb) has these targets, and each rebuilds only the
# stages whose inputs changed. Databases stay in build/LEVEL.
#
#   LEVEL-synth       netlist from the RTL
#   LEVEL-floorplan   outline, macros, pins, taps, power grid, scan flops
#   LEVEL-place       placement with the scan chain stitched, and its DEF
#   LEVEL-cts         clock tree, timing repair against the built tree
#   LEVEL-route       global and detailed routing, fill cells, and its DEF
#   LEVEL-final       metal fill, final report and GDS
#   LEVEL-views       abstract LEF and a Liberty view per corner
#   LEVEL-early       sign-off's early checks on the placed DEF
#   LEVEL-picture     a picture of a stage's DEF in runs/ (STAGE=5_route)
#   LEVEL-report      slack, worst paths and cell split of STAGE
#
#   ci-way            fdb_way through detailed routing, then sign-off's
#                     constraint, macro, grid, routing and slack checks;
#                     fails on anything that tb/pending does not list
#
# Tool versions and which tool runs each step: tools/README.rst.

ROOT := $(CURDIR)
export FDB_ROOT := $(ROOT)

.PHONY: all
all: fdb_way-route

include tools/tools.mk
include tools/eqcheck.mk
include flow/common/outline.mk
include flow/common/orfs.mk
include $(wildcard flow/*/level.mk)
include flow/common/handoff.mk
-include model/murphi/model.mk
include ci.mk
include signoff.mk
