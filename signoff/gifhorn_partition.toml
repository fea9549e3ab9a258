# Partition sign-off at the specification's 126.75 MHz (7.889 ns), with the
# locked limits of release 1.0, on the layout closed at 150 MHz
include = ["signoff/gifhorn_partition.limits.toml", "signoff/gifhorn_partition.common.toml"]
design = "designs/gifhorn_partition.json"

[vars]
grade = "126.75"

# The margins of release 1.1.1 at this level, which releases 2.0 and 3.0 keep
# (its partition signed off at +1.097 ns setup and +0.083 ns hold)
[[goal]]
figure = "setup_slack_ns"
min = 1.097

[[goal]]
figure = "hold_slack_ns"
min = 0.083
