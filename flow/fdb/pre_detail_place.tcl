# ------------------------------------------------------------------------------
# pre_detail_place.tcl    Constraints for legalization
# ------------------------------------------------------------------------------

source $::env(FDB_ROOT)/flow/common/reread_sdc.tcl
