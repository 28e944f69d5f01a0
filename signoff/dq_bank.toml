# ============================================================================
# dq_bank.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/dq_bank.limits.toml"
design  = "design.json"
name    = "dq_bank-$outline"

[vars]
outline = "full"

[files]
synth = "build/dq_bank/1_synth.v"
odb   = "build/dq_bank/$outline/final.odb"
gds   = "build/dq_bank/$outline/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "dq_cluster"
lef  = "build/dq_cluster/views/dq_cluster.lef"
gds  = "build/dq_cluster/final.gds"
lib  = { slow = "build/dq_cluster/views/dq_cluster_slow.lib", typical = "build/dq_cluster/views/dq_cluster_typical.lib", fast = "build/dq_cluster/views/dq_cluster_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dq_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dq_bank_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets in shift mode, and the ports the specification leaves to the
# project (scan, clocks and resets)
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "ren_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "ins_*"
modes     = ["shift"]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "crd_*"
modes     = ["shift"]
input_ns  = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 6

# scan ports, south edge, shifted at 100 MHz
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "clk"
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "pclk"
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "rst_n"
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "presetn"
driver    = "BUFx2_ASAP7_75t_R"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge_apb.request", "u_bridge_core.acknowledge"]
reason = "request and acknowledge toggles of the bridge between pclk and clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_reset_sync.stage2_n"]
reason = "APB reset level, synchronized into clk so that the core side restarts the CTRL resend"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge_apb.command"]
reason = "command word held by the pclk side from before the request toggles until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge_core.response"]
to     = ["u_apb.prdata"]
reason = "response word held by the clk side from before the acknowledge toggles until the next request"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_on_pclk.stage1_n", "u_core_reset_on_pclk.stage2_n",
          "u_core_reset_sync.stage1_n", "u_core_reset_sync.stage2_n"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.stage1_n", "u_apb_reset_sync.stage2_n"]
modes  = ["func"]
reason = "APB reset, asserted asynchronously and released through a pclk synchronizer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The flow swaps every flop for a scan flop and stitches the chains by
# location. The RTL declares the scan ports and ties scan_out low.
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# Registers are word aligned, and no writable field lies above bit 15, so
# the low address bits and the upper write data are never read.
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "word-aligned registers; writes to bits without a field are ignored (Tsodilo-DQ Interface, section on the registers)"

# ----------------------------------------------------------------------------
# Supply bumps
# ----------------------------------------------------------------------------
# Generated by scripts/bump_sources.tcl (make bump-sources) from the power
# grid of the full outline.
[power]
sources.VDD = [
  ["M9", 15.880, 16.200],
  ["M9", 15.880, 21.600],
  ["M9", 15.880, 27.000],
  ["M9", 59.080, 16.200],
  ["M9", 59.080, 21.600],
  ["M9", 59.080, 27.000],
  ["M9", 102.280, 16.200],
  ["M9", 102.280, 21.600],
  ["M9", 102.280, 27.000],
  ["M9", 145.480, 16.200],
  ["M9", 145.480, 21.600],
  ["M9", 145.480, 27.000],
  ["M9", 188.680, 16.200],
  ["M9", 188.680, 21.600],
  ["M9", 188.680, 27.000],
  ["M9", 231.880, 16.200],
  ["M9", 231.880, 21.600],
  ["M9", 231.880, 27.000],
  ["M9", 275.080, 16.200],
  ["M9", 275.080, 21.600],
  ["M9", 275.080, 27.000],
  ["M9", 318.280, 16.200],
  ["M9", 318.280, 21.600],
  ["M9", 318.280, 27.000],
  ["M9", 15.880, 59.400],
  ["M9", 15.880, 64.800],
  ["M9", 15.880, 70.200],
  ["M9", 59.080, 59.400],
  ["M9", 59.080, 64.800],
  ["M9", 59.080, 70.200],
  ["M9", 102.280, 59.400],
  ["M9", 102.280, 64.800],
  ["M9", 102.280, 70.200],
  ["M9", 145.480, 59.400],
  ["M9", 145.480, 64.800],
  ["M9", 145.480, 70.200],
  ["M9", 188.680, 59.400],
  ["M9", 188.680, 64.800],
  ["M9", 188.680, 70.200],
  ["M9", 231.880, 59.400],
  ["M9", 231.880, 64.800],
  ["M9", 231.880, 70.200],
  ["M9", 275.080, 59.400],
  ["M9", 275.080, 64.800],
  ["M9", 275.080, 70.200],
  ["M9", 318.280, 59.400],
  ["M9", 318.280, 64.800],
  ["M9", 318.280, 70.200],
  ["M9", 15.880, 102.600],
  ["M9", 15.880, 108.000],
  ["M9", 15.880, 113.400],
  ["M9", 59.080, 102.600],
  ["M9", 59.080, 108.000],
  ["M9", 59.080, 113.400],
  ["M9", 102.280, 102.600],
  ["M9", 102.280, 108.000],
  ["M9", 102.280, 113.400],
  ["M9", 145.480, 102.600],
  ["M9", 145.480, 108.000],
  ["M9", 145.480, 113.400],
  ["M9", 188.680, 102.600],
  ["M9", 188.680, 108.000],
  ["M9", 188.680, 113.400],
  ["M9", 231.880, 102.600],
  ["M9", 231.880, 108.000],
  ["M9", 231.880, 113.400],
  ["M9", 275.080, 102.600],
  ["M9", 275.080, 108.000],
  ["M9", 275.080, 113.400],
  ["M9", 318.280, 102.600],
  ["M9", 318.280, 108.000],
  ["M9", 318.280, 113.400],
  ["M9", 15.880, 145.800],
  ["M9", 15.880, 151.200],
  ["M9", 15.880, 156.600],
  ["M9", 59.080, 145.800],
  ["M9", 59.080, 151.200],
  ["M9", 59.080, 156.600],
  ["M9", 102.280, 145.800],
  ["M9", 102.280, 151.200],
  ["M9", 102.280, 156.600],
  ["M9", 145.480, 145.800],
  ["M9", 145.480, 151.200],
  ["M9", 145.480, 156.600],
  ["M9", 188.680, 145.800],
  ["M9", 188.680, 151.200],
  ["M9", 188.680, 156.600],
  ["M9", 231.880, 145.800],
  ["M9", 231.880, 151.200],
  ["M9", 231.880, 156.600],
  ["M9", 275.080, 145.800],
  ["M9", 275.080, 151.200],
  ["M9", 275.080, 156.600],
  ["M9", 318.280, 145.800],
  ["M9", 318.280, 151.200],
  ["M9", 318.280, 156.600],
  ["M9", 15.880, 189.000],
  ["M9", 15.880, 194.400],
  ["M9", 15.880, 199.800],
  ["M9", 59.080, 189.000],
  ["M9", 59.080, 194.400],
  ["M9", 59.080, 199.800],
  ["M9", 102.280, 189.000],
  ["M9", 102.280, 194.400],
  ["M9", 102.280, 199.800],
  ["M9", 145.480, 189.000],
  ["M9", 145.480, 194.400],
  ["M9", 145.480, 199.800],
  ["M9", 188.680, 189.000],
  ["M9", 188.680, 194.400],
  ["M9", 188.680, 199.800],
  ["M9", 231.880, 189.000],
  ["M9", 231.880, 194.400],
  ["M9", 231.880, 199.800],
  ["M9", 275.080, 189.000],
  ["M9", 275.080, 194.400],
  ["M9", 275.080, 199.800],
  ["M9", 318.280, 189.000],
  ["M9", 318.280, 194.400],
  ["M9", 318.280, 199.800],
]
sources.VSS = [
  ["M9", 48.280, 16.200],
  ["M9", 48.280, 21.600],
  ["M9", 48.280, 27.000],
  ["M9", 91.480, 16.200],
  ["M9", 91.480, 21.600],
  ["M9", 91.480, 27.000],
  ["M9", 134.680, 16.200],
  ["M9", 134.680, 21.600],
  ["M9", 134.680, 27.000],
  ["M9", 177.880, 16.200],
  ["M9", 177.880, 21.600],
  ["M9", 177.880, 27.000],
  ["M9", 221.080, 16.200],
  ["M9", 221.080, 21.600],
  ["M9", 221.080, 27.000],
  ["M9", 264.280, 16.200],
  ["M9", 264.280, 21.600],
  ["M9", 264.280, 27.000],
  ["M9", 307.480, 16.200],
  ["M9", 307.480, 21.600],
  ["M9", 307.480, 27.000],
  ["M9", 48.280, 59.400],
  ["M9", 48.280, 64.800],
  ["M9", 48.280, 70.200],
  ["M9", 91.480, 59.400],
  ["M9", 91.480, 64.800],
  ["M9", 91.480, 70.200],
  ["M9", 134.680, 59.400],
  ["M9", 134.680, 64.800],
  ["M9", 134.680, 70.200],
  ["M9", 177.880, 59.400],
  ["M9", 177.880, 64.800],
  ["M9", 177.880, 70.200],
  ["M9", 221.080, 59.400],
  ["M9", 221.080, 64.800],
  ["M9", 221.080, 70.200],
  ["M9", 264.280, 59.400],
  ["M9", 264.280, 64.800],
  ["M9", 264.280, 70.200],
  ["M9", 307.480, 59.400],
  ["M9", 307.480, 64.800],
  ["M9", 307.480, 70.200],
  ["M9", 48.280, 102.600],
  ["M9", 48.280, 108.000],
  ["M9", 48.280, 113.400],
  ["M9", 91.480, 102.600],
  ["M9", 91.480, 108.000],
  ["M9", 91.480, 113.400],
  ["M9", 134.680, 102.600],
  ["M9", 134.680, 108.000],
  ["M9", 134.680, 113.400],
  ["M9", 177.880, 102.600],
  ["M9", 177.880, 108.000],
  ["M9", 177.880, 113.400],
  ["M9", 221.080, 102.600],
  ["M9", 221.080, 108.000],
  ["M9", 221.080, 113.400],
  ["M9", 264.280, 102.600],
  ["M9", 264.280, 108.000],
  ["M9", 264.280, 113.400],
  ["M9", 307.480, 102.600],
  ["M9", 307.480, 108.000],
  ["M9", 307.480, 113.400],
  ["M9", 48.280, 145.800],
  ["M9", 48.280, 151.200],
  ["M9", 48.280, 156.600],
  ["M9", 91.480, 145.800],
  ["M9", 91.480, 151.200],
  ["M9", 91.480, 156.600],
  ["M9", 134.680, 145.800],
  ["M9", 134.680, 151.200],
  ["M9", 134.680, 156.600],
  ["M9", 177.880, 145.800],
  ["M9", 177.880, 151.200],
  ["M9", 177.880, 156.600],
  ["M9", 221.080, 145.800],
  ["M9", 221.080, 151.200],
  ["M9", 221.080, 156.600],
  ["M9", 264.280, 145.800],
  ["M9", 264.280, 151.200],
  ["M9", 264.280, 156.600],
  ["M9", 307.480, 145.800],
  ["M9", 307.480, 151.200],
  ["M9", 307.480, 156.600],
  ["M9", 48.280, 189.000],
  ["M9", 48.280, 194.400],
  ["M9", 48.280, 199.800],
  ["M9", 91.480, 189.000],
  ["M9", 91.480, 194.400],
  ["M9", 91.480, 199.800],
  ["M9", 134.680, 189.000],
  ["M9", 134.680, 194.400],
  ["M9", 134.680, 199.800],
  ["M9", 177.880, 189.000],
  ["M9", 177.880, 194.400],
  ["M9", 177.880, 199.800],
  ["M9", 221.080, 189.000],
  ["M9", 221.080, 194.400],
  ["M9", 221.080, 199.800],
  ["M9", 264.280, 189.000],
  ["M9", 264.280, 194.400],
  ["M9", 264.280, 199.800],
  ["M9", 307.480, 189.000],
  ["M9", 307.480, 194.400],
  ["M9", 307.480, 199.800],
]
