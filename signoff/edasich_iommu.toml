# ============================================================================
# edasich_iommu.toml : sign-off of the Edasich-IOMMU top level
# ============================================================================

include  = "signoff/edasich_iommu.limits.toml"
design   = "designs/edasich_iommu.json"
patience = 3

# ----------------------------------------------------------------------------
# Views from the flow
# ----------------------------------------------------------------------------
[files]
synth = "build/edasich_iommu/synth.v"
odb   = "build/edasich_iommu/final.odb"
gds   = "build/edasich_iommu/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/edasich_iommu.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/edasich_iommu.shift.sdc"]

# ----------------------------------------------------------------------------
# Hardened partitions
# ----------------------------------------------------------------------------
[[macro]]
name = "context_partition"
lef  = "build/context_partition/abstract/context_partition.lef"
gds  = "build/context_partition/final.gds"

[macro.lib]
slow    = "build/context_partition/abstract/context_partition.slow.lib"
typical = "build/context_partition/abstract/context_partition.typical.lib"
fast    = "build/context_partition/abstract/context_partition.fast.lib"

[[macro]]
name = "iotlb_slice"
lef  = "build/iotlb_slice/abstract/iotlb_slice.lef"
gds  = "build/iotlb_slice/final.gds"

[macro.lib]
slow    = "build/iotlb_slice/abstract/iotlb_slice.slow.lib"
typical = "build/iotlb_slice/abstract/iotlb_slice.typical.lib"
fast    = "build/iotlb_slice/abstract/iotlb_slice.fast.lib"

# ----------------------------------------------------------------------------
# Memories inside the partitions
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
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "both resets are asserted asynchronously and released through a synchronizer in their own domain"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["shift"]
reason = "the reset synchronizers are kept off the chains, so shift leaves their structure as in functional mode"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.ctrl_req_q", "u_core_control.ctrl_ack_q", "u_core_control.ctrl_taken_q",
          "u_core_control.overflow_req_q", "u_registers.overflow_ack_q", "u_core_control.core_ready_q"]
# Each request, acknowledge and level is ANDed with its own domain's
# synchronized reset, so that no transfer completes as that reset arrives.
gated_by = ["u_core_reset_sync.rst_n", "u_fabric_reset_sync.rst_n"]
reason   = "four-phase request and acknowledge of CTRL and the overflow event, and the core ready level"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.rst_n", "u_fabric_reset_sync.rst_n"]
reason = "each synchronized reset, asserted asynchronously, clears its own side's handshake signals on their way into the other domain's synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.ctrl_held_q"]
reason = "CTRL is held from request to acknowledge and taken when the synchronized request rises"

# ----------------------------------------------------------------------------
# Port drivers, loads and budgets beyond the specification's
# ----------------------------------------------------------------------------
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name      = ["dev*"]
modes     = ["shift"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name      = ["fetch_*", "walk_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["inval_*", "pagereq_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["h*"]
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
