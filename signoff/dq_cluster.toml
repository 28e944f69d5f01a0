# ============================================================================
# dq_cluster.toml : sign-off configuration of the cluster partition
# ============================================================================
include = "signoff/dq_cluster.limits.toml"
design  = "designs/dq_cluster.json"

[files]
synth = "build/dq_cluster/1_synth.v"
odb   = "build/dq_cluster/final.odb"
gds   = "build/dq_cluster/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dq_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dq_cluster_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, from the top's floorplan (Tsodilo-DQ Specification, section
# on partition port budgets)
# ----------------------------------------------------------------------------
# crossbar lanes and the partition reset, from registers beside the west edge
[[timing.port]]
name      = "xbar_*"
input_ns  = [0.0, 0.25]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.25]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# pick report and return errors, into the top's occupancy and ERROR logic
[[timing.port]]
name      = "pick_*"
output_ns = [0.0, 0.75]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "stat_*"
output_ns = [0.0, 0.75]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# insert packets and credit returns, through the top's east strip
[[timing.port]]
name      = "ins_*"
output_ns = [0.0, 0.725]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "crd_*"
input_ns  = [0.0, 0.7]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# scan, shifted at 100 MHz
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "clk"
driver    = "BUFx2_ASAP7_75t_R"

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
# The partition has no reset synchroniser or other test bypass, so scan_mode
# is a port of its interface that nothing inside reads.
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "no test bypass inside the partition; the port keeps the partition interface of the plan"
