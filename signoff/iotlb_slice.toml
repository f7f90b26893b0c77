# ============================================================================
# iotlb_slice.toml : sign-off of the IOTLB slice partition
# ============================================================================

include = "signoff/iotlb_slice.limits.toml"
design  = "designs/iotlb_slice.json"

# ----------------------------------------------------------------------------
# Views from the flow
# ----------------------------------------------------------------------------
[files]
synth = "build/iotlb_slice/synth.v"
odb   = "build/iotlb_slice/final.odb"
gds   = "build/iotlb_slice/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/iotlb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iotlb_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# The kit's models OR the write data into the row, so our own model stands in.
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement and the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "the top's reset is asserted asynchronously and released through this partition's own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["shift"]
reason = "the reset synchronizer is kept off the chains, so shift leaves its structure as in functional mode"

# ----------------------------------------------------------------------------
# Port budgets, drivers and loads
# ----------------------------------------------------------------------------
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name      = ["in_*", "cpl_*", "walk_*", "pagereq_*", "inval_*", "ready"]
input_ns  = [0.0, 0.82]
output_ns = [0.0, 0.82]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.82]
output_ns = [0.0, 0.82]

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
