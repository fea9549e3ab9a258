# Top sign-off at the specification's 126.75 MHz (7.889 ns), with the locked
# limits of release 1.0, on the layout closed at 150 MHz
include = ["signoff/gifhorn.limits.toml", "signoff/gifhorn.common.toml"]
design = "design.json"

# Views of the hardened partition, a timing view for each corner role, and
# the verdict of the partition's run at the same grade
[vars]
grade = "126.75"
partition_report = "build/signoff/gifhorn_partition/report.json"
partition_lef = "build/gifhorn_partition/abstract/gifhorn_partition.lef"
partition_gds = "build/gifhorn_partition/final/gifhorn_partition.gds"
partition_slow_lib = "build/gifhorn_partition/final/gifhorn_partition_slow.lib"
partition_typical_lib = "build/gifhorn_partition/final/gifhorn_partition_typical.lib"
partition_fast_lib = "build/gifhorn_partition/final/gifhorn_partition_fast.lib"

# The margins of release 1.1.1 at this level, which releases 2.0 and 3.0 keep
# (its top signed off at +1.376 ns setup and +0.102 ns hold)
[[goal]]
figure = "setup_slack_ns"
min = 1.376

[[goal]]
figure = "hold_slack_ns"
min = 0.102
