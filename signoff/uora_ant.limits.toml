# ----------------------------------------------------------------------------
# uora_ant.limits.toml
# Antenna partition limits from the specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 56000                       # twice the partition's estimate of 28,000

[limits]
ir_drop_pct = 1.0                   # partition share of the 3% static drop per rail

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64  = 3.0
fakeram7_128x64 = 2.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 21227                      # 111.672 x 190.080 um at 52% utilization, RTL freeze
