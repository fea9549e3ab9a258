# Partition sign-off at the 150 MHz speed grade (6.667 ns), at which the
# layout is closed
include = ["signoff/gifhorn_partition_150mhz.limits.toml", "signoff/gifhorn_partition.common.toml"]
design = "$partition_design"

# The design description of the grade; make power-exercise-off names a copy
# whose bench clears the exercise bit before the power window (design review R2)
[vars]
grade = "150"
partition_design = "designs/gifhorn_partition_150mhz.json"

# Goals of the grade (specification, "Speed grades"): setup about 2% of the
# period, hold as at 126.75 MHz
[[goal]]
figure = "setup_slack_ns"
min = 0.15

[[goal]]
figure = "hold_slack_ns"
min = 0.083
