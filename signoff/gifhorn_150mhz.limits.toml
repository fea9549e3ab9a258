# Gifhorn-PDB top level at the 150 MHz speed grade: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# 18,000 cells planned for the top's own logic; the ceiling is twice that
cells = 36000

[limits]
# 2% of the supply at 1.25 times virus power is 1.6% at virus power, shared equally with the partition level
ir_drop_pct = 0.8

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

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

# Test access port, 20 MHz, asynchronous to clk
[[timing.clock]]
name = "tck"
modes = ["func", "scan_shift", "scan_capture", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.23]

# Samples and configuration from the abutting channelizer, west edge
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "scan_capture", "mbist"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

# Reports to the allocator across the die, east edge
[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "scan_capture", "mbist"]
input_ns = [0.0, 3.85]
output_ns = [0.0, 3.85]

# Test access port pins, south edge
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "scan_shift", "scan_capture", "mbist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Every other port and mode, scan data among them: a quarter of the period outside
[[timing.port]]
name = "*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Sustained input rate: 16 channels, one sample each every 78 cycles
[[goal]]
figure = "bench_samples_per_kcycle"
min = 205.1

# Block outline, macros included: the die that 63% in the partitions and 60% for
# the top's logic imply on the placed cells (2953.5 x 2360 um), within the 7 mm2 limit
[[goal]]
figure = "die_area_um2"
max = 6970000
