# Sucrose-GSU slice (gsu_slice), placed eight times from one abstract.
# Port budgets of this partition follow the bus plan and stay in the project's own configuration.
kind = "block"
kit = "asap7"
cells = 42000                  # twice the planned 21,000 cells of one slice

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% static drop per rail; the top takes 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.5 }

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

# Outline at the specified 48% slice utilization, at QUEUE_DEPTH 12.
# Estimate: 7,128 um2 of cells, taps and macros in the core at depth 8 (48.57% of 14,676.7 um2),
# plus about 340 um2 for four more 141-bit queue entries, over 47% to 48% of the core,
# with the fixed core height of 131.49 um and the die margins of 1.944 um and 2.16 um.
[[goal]]
figure = "die_area_um2"
max = 16400
