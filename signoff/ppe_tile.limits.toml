# Stage tile of the PPE, a hardened partition placed four times at the top.
# Its port budgets belong to the project, since they follow the top's floorplan.
kind = "block"
kit = "asap7"
cells = 52000                  # twice the final revision's estimate of 26,000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.840              # 1.19 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["func"]
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[limits]
ir_drop_pct = 0.5              # the tile's share of 3% per rail (0.41% measured at both revisions); the top has 2.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_64x256 = 4.0

[[goal]]
figure = "die_area_um2"        # outline frozen with the RTL: 123.714 x 150.120 um, 47% at the final revision
max = 18572.0
