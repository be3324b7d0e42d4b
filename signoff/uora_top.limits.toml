# ----------------------------------------------------------------------------
# uora_top.limits.toml
# Top-level limits from the specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 28000                       # twice the top's estimate of 14,000

[limits]
ir_drop_pct = 2.0                   # top share of the 3% static drop per rail

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.176                # crossings and asynchronous inputs

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]
name     = ["ant*"]
modes    = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name      = ["trig_*", "rpt_*"]
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name      = ["ring_in*", "ring_out*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_detect_cycles"
max    = 3200

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 260749                     # 571.104 x 456.570 um, 5:4, at RTL freeze
