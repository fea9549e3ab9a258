# Gifhorn-PDB partition at the 150 MHz speed grade: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# 27,000 cells planned at two lanes; the ceiling is twice that
cells = 54000

[limits]
# 2% of the supply at 1.25 times virus power is 1.6% at virus power, shared equally with the top level
ir_drop_pct = 0.8

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[power]
workload = "test=virus"

[timing]
max_delay_ns = 6.667

# Core clock of the 150 MHz speed grade
[[timing.clock]]
name = "clk"
modes = ["func", "scan_capture", "mbist"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.23]

# Core clock pin driven by the tester, 25 MHz
[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# Partition outline: the core that 63% utilization implies on the placed cells,
# with the macro column's height (1301.8 x 1150 um)
[[goal]]
figure = "die_area_um2"
max = 1497100
