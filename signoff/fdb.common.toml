# ------------------------------------------------------------------------------
# fdb.common.toml    Top level: ports, macros, modes, crossings, scan
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The scan outputs in functional mode, where the specification gives no
# budget: as tight as the lookup ports' outputs.
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.320]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name   = "fdb_way"
lef    = "$way_lef"
gds    = "$way_gds"
lib    = { slow = "$way_lib_slow", typical = "$way_lib_typical", fast = "$way_lib_fast" }
report = "$way_report"

# The partition's SRAMs, with the project's models (a write replaces the word).
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fdb.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fdb.shift.sdc"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Shift mode holds both resets high by case analysis.
[[crossing]]
scheme = "static"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "both resets are held inactive while scan shifts"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, asserted at once and released through reset synchronizers on each clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.req_level"]
reason = "register port request level into the core clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.ack_level", "u_regport.core_busy", "u_regport.core_ready"]
reason = "acknowledge, busy and ready levels from the core into the register port clock"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.hold_we", "u_regport.hold_addr", "u_regport.hold_wdata"]
reason = "request held from before the request level rises until the acknowledge; sampled after the request's synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.core_rdata", "u_regport.core_err"]
reason = "read data held from before the acknowledge level rises until the request falls; sampled after the acknowledge's synchronizer"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into nine chains by the layout flow"
