# ------------------------------------------------------------------------------
# fdb_way.common.toml    Way partition: modes, ports, macros, scan, crossings
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fdb_way.func.sdc", "constraints/outline-$outline/fdb_way.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fdb_way.shift.sdc", "constraints/outline-$outline/fdb_way.sdc"]

# ------------------------------------------------------------------------------
# Port budgets, from the top's pipeline (see the SDC for the derivation)
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["cmd_*", "csr_req", "csr_we", "csr_addr*", "csr_wdata*", "way_id*"]
modes     = ["func", "shift"]
input_ns  = [0.025, 0.330]

[[timing.port]]
name      = ["rsp_*", "csr_ack", "csr_rdata*", "init_done"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.350]

[[timing.port]]
name      = ["scan_en", "scan_in"]
modes     = ["func"]
input_ns  = [0.025, 0.330]

[[timing.port]]
name      = "scan_out"
modes     = ["func"]
output_ns = [0.0, 0.350]

[[timing.port]]
name      = ["scan_en", "scan_in"]
modes     = ["shift"]
input_ns  = [0.025, 2.5]

[[timing.port]]
name      = "scan_out"
modes     = ["shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ------------------------------------------------------------------------------
# Scan and crossings
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into one chain after placement"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the top's synchronized reset, asserted asynchronously into the partition's own reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["shift"]
reason = "held high in shift; the same synchronizer releases the partition's reset"
