# Sucrose-GSU top level (gsu): packet decoder, router, result merge and divider, with eight gsu_slice partitions.
kind = "block"
kit = "asap7"
cells = 28000                  # twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail; each slice takes 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889             # 1.125 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# Ingress from the scan-and-filter engine, west edge
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Results to the DMA engine, north edge
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Reset and scan, south edge, in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained rate with evenly spread groups: four rows per cycle, 4000 per 1000 cycles.
# Every bench run that prints rows_per_kcycle is a sustained evenly spread workload, so the least of them is held.
[[goal]]
figure = "bench_min_rows_per_kcycle"
min = 3960

# Outline of the top: eight slices at the outline above, channels of about 10.4 um (centre 11.8 um),
# and the strip on the west edge, with a 279.45 um height.
[[goal]]
figure = "die_area_um2"
max = 165000
