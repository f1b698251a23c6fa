# ============================================================================
# tne_link.toml : sign-off configuration of the link partition
# ============================================================================

include = "signoff/tne_link.limits.toml"
design  = "designs/tne_link.json"

[files]
synth = "build/tne_link/synth.v"
odb   = "build/tne_link/final.odb"
gds   = "build/tne_link/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/tne_link.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/tne_link.shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# The credit SRAM stands in the top's RTL, which the bench runs around
# the partition
[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# ---------------------------------------------------------------- port budgets
# The partition's share of the top's budgets, as the specification derives
# them. The functional budgets hold in both modes.
[[timing.port]]
name      = ["phy_rx*_data"]
input_ns  = [-0.04, 0.44]
driver    = "BUFx4_ASAP7_75t_R"
against   = "pin"

[[timing.port]]
name      = ["phy_tx*_data"]
output_ns = [0.0, 0.48]
load_ff   = 5.0
against   = "pin"

[[timing.port]]
name      = ["ob_*", "ib_*", "cfg_*", "sts_*"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The core clock pin is driven at the top by a trunk leaf, a BUFx16f; the
# partition is timed with the strongest mid-size cell in its place
[[timing.port]]
name      = ["core_clk"]
driver    = "BUFx8_ASAP7_75t_R"

# Clocks and resets take a driver too
[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "qualified"
from   = ["u_eb*.g_entry*.data_q*", "u_tx_fifo.g_entry*.data_q*"]
reason = "FIFO entries, read only once the write pointer that covers them has crossed, and held until the read pointer has crossed back"

[[crossing]]
scheme = "synchroniser"
from   = ["u_eb*", "u_tx_fifo*", "u_lane_rx*"]
to     = ["*_sync.stage1_q*"]
reason = "Gray pointers, each FIFO side's stretched reset and the lane lock, each into the first stage of a tne_sync. Synthesis may merge a pointer's top Gray bit with its binary count's, so the launching register is not named"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "phy_rx0_rst_n", "phy_rx1_rst_n", "phy_tx_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each released through its own tne_rst_sync"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "phy_rx0_rst_n", "phy_rx1_rst_n", "phy_tx_rst_n"]
modes  = ["shift"]
reason = "the reset synchronizers are left out of the chains, so the reset inputs reach them as in the functional mode"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after placement"

# ---------------------------------------------------------------- planted faults
# Design faults in the partition that only the bench's newer checks catch
[[fault]]
patch = "tests/cases/tb_not_ready_stale.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/cases/tb_marker_hold.patch"
fails = "bench:run/test=markers"
