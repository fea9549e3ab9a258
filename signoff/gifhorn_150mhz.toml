# Top sign-off at the 150 MHz speed grade (6.667 ns), at which the layout is
# closed
include = ["signoff/gifhorn_150mhz.limits.toml", "signoff/gifhorn.common.toml"]
design = "designs/gifhorn_150mhz.json"

# Views of the hardened partition, a timing view for each corner role, and
# the verdict of the partition's run at the same grade
[vars]
grade = "150"
partition_report = "build/signoff/gifhorn_partition_150mhz/report.json"
partition_lef = "build/gifhorn_partition/abstract/gifhorn_partition.lef"
partition_gds = "build/gifhorn_partition/final/gifhorn_partition.gds"
partition_slow_lib = "build/gifhorn_partition/final/gifhorn_partition_slow.lib"
partition_typical_lib = "build/gifhorn_partition/final/gifhorn_partition_typical.lib"
partition_fast_lib = "build/gifhorn_partition/final/gifhorn_partition_fast.lib"

# Goals of the grade (specification, "Speed grades"): setup about 2% of the
# period, hold as at 126.75 MHz
[[goal]]
figure = "setup_slack_ns"
min = 0.15

[[goal]]
figure = "hold_slack_ns"
min = 0.102
