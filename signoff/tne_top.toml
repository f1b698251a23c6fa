# ============================================================================
# tne_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/tne_top.limits.toml"
design  = "design.json"

# Every tool's time-out is stretched for the top's size
patience = 4

[files]
synth = "build/tne_top/synth.v"
odb   = "build/tne_top/final.odb"
gds   = "build/tne_top/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/tne_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/tne_top.shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# The link partition is hardened once and placed eight times. The top is
# built with a copy of its abstract whose M5 obstruction is replaced by a
# routing blockage of the top's own, and that copy is the one judged.
[[macro]]
name = "tne_link"
lef  = "build/tne_top/tne_link_top.lef"
gds  = "build/tne_link/final.gds"
lib  = { slow = "build/tne_link/tne_link_slow.lib", typical = "build/tne_link/tne_link_typical.lib", fast = "build/tne_link/tne_link_fast.lib" }

# ---------------------------------------------------------------- power
# The chip grid feeds the M7 straps from bumps, each rail's bumps 54 um
# apart along the outline in two rows 86.4 um apart, with one source point
# on the strap under each bump.
[power]
sources.VDD = [
  ["M7", 26.400, 57.6], ["M7", 80.400, 57.6], ["M7", 134.400, 57.6], ["M7", 188.400, 57.6],
  ["M7", 242.400, 57.6], ["M7", 296.400, 57.6], ["M7", 350.400, 57.6], ["M7", 404.400, 57.6],
  ["M7", 458.400, 57.6], ["M7", 512.400, 57.6], ["M7", 566.400, 57.6], ["M7", 620.400, 57.6],
  ["M7", 674.400, 57.6], ["M7", 728.400, 57.6], ["M7", 782.400, 57.6], ["M7", 836.400, 57.6],
  ["M7", 890.400, 57.6], ["M7", 944.400, 57.6], ["M7", 998.400, 57.6], ["M7", 26.400, 144.0],
  ["M7", 80.400, 144.0], ["M7", 134.400, 144.0], ["M7", 188.400, 144.0], ["M7", 242.400, 144.0],
  ["M7", 296.400, 144.0], ["M7", 350.400, 144.0], ["M7", 404.400, 144.0], ["M7", 458.400, 144.0],
  ["M7", 512.400, 144.0], ["M7", 566.400, 144.0], ["M7", 620.400, 144.0], ["M7", 674.400, 144.0],
  ["M7", 728.400, 144.0], ["M7", 782.400, 144.0], ["M7", 836.400, 144.0], ["M7", 890.400, 144.0],
  ["M7", 944.400, 144.0], ["M7", 998.400, 144.0],
]
sources.VSS = [
  ["M7", 47.360, 57.6], ["M7", 101.360, 57.6], ["M7", 155.360, 57.6], ["M7", 209.360, 57.6],
  ["M7", 263.360, 57.6], ["M7", 317.360, 57.6], ["M7", 371.360, 57.6], ["M7", 425.360, 57.6],
  ["M7", 479.360, 57.6], ["M7", 533.360, 57.6], ["M7", 587.360, 57.6], ["M7", 641.360, 57.6],
  ["M7", 695.360, 57.6], ["M7", 749.360, 57.6], ["M7", 803.360, 57.6], ["M7", 857.360, 57.6],
  ["M7", 911.360, 57.6], ["M7", 965.360, 57.6], ["M7", 47.360, 144.0], ["M7", 101.360, 144.0],
  ["M7", 155.360, 144.0], ["M7", 209.360, 144.0], ["M7", 263.360, 144.0], ["M7", 317.360, 144.0],
  ["M7", 371.360, 144.0], ["M7", 425.360, 144.0], ["M7", 479.360, 144.0], ["M7", 533.360, 144.0],
  ["M7", 587.360, 144.0], ["M7", 641.360, 144.0], ["M7", 695.360, 144.0], ["M7", 749.360, 144.0],
  ["M7", 803.360, 144.0], ["M7", 857.360, 144.0], ["M7", 911.360, 144.0], ["M7", 965.360, 144.0],
]

# ---------------------------------------------------------------- port budgets
# The functional budgets of the specification also stand in the shift mode
[[timing.port]]
name      = ["phy*_rx*_data"]
modes     = ["shift"]
input_ns  = [0.0, 0.4]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["phy*_tx*_data"]
modes     = ["shift"]
output_ns = [0.0, 0.4]
load_ff   = 5.0

[[timing.port]]
name      = ["s_axi_*", "m_axi_*", "dma_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["apb_p*", "apb_irq"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Clocks, resets and the scan ports in the functional mode take a driver
# and a load too
[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb*"]
to     = ["u_apb.*_sync.stage1_q*"]
reason = "APB request and acknowledge toggles, the interrupt level and the core domain's reset state (held in u_apb), each into the first stage of a tne_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.addr_q*", "u_apb.write_q*", "u_apb.wdata_q*", "u_apb.rdata_core_q*"]
reason = "APB address, write data and read data, held from before the request toggles until after its acknowledge has crossed back"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_rst_n"]
to     = ["u_core_rst_sync.*", "u_apb_rst_sync.*"]
modes  = ["func"]
reason = "asynchronous reset inputs of the top's own logic, each released through its tne_rst_sync"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_rst_n"]
to     = ["u_core_rst_sync.*", "u_apb_rst_sync.*"]
modes  = ["shift"]
reason = "the reset synchronizers are left out of the chains, so the reset inputs reach them as in the functional mode"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "phy*_rst_n"]
to     = ["u_link*"]
reason = "each partition releases its resets through its own tne_rst_sync, which its own sign-off judges"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan inputs reach only scan multiplexer inputs that scan_en holds deselected in the functional mode"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "constant_output"
names  = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_awlen[1]", "m_axi_awlen[2]", "m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]", "m_axi_awsize", "m_axi_awburst", "m_axi_wstrb[0]", "m_axi_wstrb[1]", "m_axi_wstrb[2]", "m_axi_wstrb[3]", "m_axi_wstrb[4]", "m_axi_wstrb[5]", "m_axi_wstrb[6]", "m_axi_wstrb[7]", "s_axi_bresp[0]"]
reason = "fields that the interface fixes: datagram and notification addresses are 64-byte aligned, every burst is INCR of one or two 64-byte beats with at least the low eight strobes set, and the slave answers only OKAY or SLVERR"

[[allow]]
what   = "unread_input"
names  = ["m_axi_bresp[0]", "s_axi_wlast"]
reason = "SLVERR and DECERR both set bresp[1], which alone marks an error, and the outbound controller counts each burst's beats from awlen"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the APB block takes an access in its setup phase, when PSEL rises with the address, direction and write data valid, and ends it with PREADY, so PENABLE carries nothing that it needs"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps flops for scan flops and stitches the top's own chains after placement"

# Planted design faults that only the bench's newer checks catch
[[fault]]
patch = "tests/cases/tb_discard_later.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "tests/cases/tb_discard_second.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "tests/cases/tb_half_slot.patch"
fails = "bench:run/test=pacing"

[[fault]]
patch = "tests/cases/tb_notify_age.patch"
fails = "bench:run/test=partner_reset"

[[fault]]
patch = "tests/cases/tb_notify_total.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "tests/cases/tb_search_short.patch"
fails = "bench:run/test=pacing"

[[fault]]
patch = "tests/cases/tb_space_gap.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/tb_notify_age_128.patch"
fails = "bench:run/test=axi"
