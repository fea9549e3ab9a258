# Top sign-off of release 2.1: release 2.0's top, unchanged, with the
# partition of the miss flag ECO
include = "signoff/gifhorn.common.toml"
design = "build/eco/design.json"

[vars]
partition_build = "build/gifhorn_partition_eco/final"
partition_lef = "$partition_build/gifhorn_partition.lef"
partition_gds = "$partition_build/gifhorn_partition.gds"
partition_report = "build/signoff/gifhorn_partition_miss_flag/report.json"
partition_slow_lib = "$partition_build/gifhorn_partition_slow.lib"
partition_typical_lib = "$partition_build/gifhorn_partition_typical.lib"
partition_fast_lib = "$partition_build/gifhorn_partition_fast.lib"

[files]
synth = "build/gifhorn/synth/gifhorn.v"
def = "build/gifhorn_eco/final/gifhorn.def"
gds = "build/gifhorn_eco/final/gifhorn.gds"

# The routed release 2.0 top, as make rebuilds it, is the start, and all of
# it stays: only the partitions' GDS inside it changes
[frozen]
start = "build/gifhorn_eco/start/gifhorn.def"
keep = ["netlist", "placement", "base_layers", "clock_tree", "pins"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
          "TopVia2", "TopMetal2"]

[[extra_bench]]
top = "gifhorn_tb"
files = ["build/eco/src/tb/gifhorn_tap_driver.sv", "build/eco/src/tb/gifhorn_tb.sv",
         "build/eco/src/tb/gifhorn_internal_checks.sv"]
plusargs = ["+test=mbist +fault=ring", "+test=mbist +fault=bank", "+test=mbist +fault=queue", "+test=virus +check=busy",
            "+test=workload +check=accesses"]
