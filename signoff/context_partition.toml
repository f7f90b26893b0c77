# ============================================================================
# context_partition.toml : sign-off of the context partition
# ============================================================================

include = "signoff/context_partition.limits.toml"
design  = "designs/context_partition.json"

# ----------------------------------------------------------------------------
# Views from the flow
# ----------------------------------------------------------------------------
[files]
synth = "build/context_partition/synth.v"
odb   = "build/context_partition/final.odb"
gds   = "build/context_partition/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/context_partition.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/context_partition.shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# The kit's models OR the write data into the row, and the register file's has
# the wrong ports, so our own models stand in.
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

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
name      = ["lane_*", "slot_release", "replay_*", "out_*", "slice_credit", "fetch_*", "inval_*", "ready"]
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
