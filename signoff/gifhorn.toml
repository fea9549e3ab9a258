# Top sign-off: what follows the implementation
include = "signoff/gifhorn.common.toml"
design = "design.json"

# Views of the hardened partition, a timing view for each corner role
[vars]
partition_lef = "build/gifhorn_partition/abstract/gifhorn_partition.lef"
partition_gds = "build/gifhorn_partition/final/gifhorn_partition.gds"
partition_report = "build/signoff/gifhorn_partition/report.json"
partition_slow_lib = "build/gifhorn_partition/final/gifhorn_partition_slow.lib"
partition_typical_lib = "build/gifhorn_partition/final/gifhorn_partition_typical.lib"
partition_fast_lib = "build/gifhorn_partition/final/gifhorn_partition_fast.lib"

[files]
synth = "build/gifhorn/synth/gifhorn.v"
def = "build/gifhorn/final/gifhorn.def"
gds = "build/gifhorn/final/gifhorn.gds"

# Runs that reach inside the design, which the main bench may not: a stuck
# data bit in one ring, one bank and one queue macro through memory BIST, and
# every memory port busy and every clock gate open through the virus's power
# window, and the ring and bank accesses of the workload, which runs without
# the exercise bit
[[extra_bench]]
top = "gifhorn_tb"
files = ["tb/gifhorn_tap_driver.sv", "tb/gifhorn_tb.sv", "tb/gifhorn_internal_checks.sv"]
plusargs = ["+test=mbist +fault=ring", "+test=mbist +fault=bank", "+test=mbist +fault=queue", "+test=virus +check=busy",
            "+test=workload +check=accesses"]
