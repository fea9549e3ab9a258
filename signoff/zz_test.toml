include = ["signoff/gifhorn_partition_150mhz.limits.toml", "signoff/gifhorn_partition.common.toml"]
design = "designs/gifhorn_partition.json"
[vars]
grade = "150"
