# ----------------------------------------------------------------------------
# uora_ant.toml
# Sign-off configuration of the antenna partition
# ----------------------------------------------------------------------------

include = "signoff/uora_ant.limits.toml"
design  = "designs/uora_ant.json"

[files]
synth = "build/uora_ant/synth/synth.v"
odb   = "build/uora_ant/6_final.odb"
gds   = "build/uora_ant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/uora_ant.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/uora_ant.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name     = ["smp_*", "tone_*", "cmd_*", "cor_*", "cfg_*", "rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.58]

[[timing.port]]
name      = ["sum_*"]
modes     = ["func"]
output_ns = [0.0, 0.79]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.79]
output_ns = [0.0, 0.79]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis, and the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
