# Partition sign-off: what follows the implementation
include = "signoff/gifhorn_partition.common.toml"
design = "$partition_design"

# The design description; make power-exercise-off names a copy whose bench
# clears the exercise bit before the power window (design review R2)
[vars]
partition_design = "designs/gifhorn_partition.json"

[files]
synth = "build/gifhorn_partition/synth/gifhorn_partition.v"
def = "build/gifhorn_partition/final/gifhorn_partition.def"
gds = "build/gifhorn_partition/final/gifhorn_partition.gds"

# Runs that reach inside the design, which the main bench may not: a stuck
# data bit in one ring, one bank and one queue macro through memory BIST, and
# every memory port busy and every clock gate open through the virus's power
# window, the ring and bank accesses of the workload, which runs without the
# exercise bit, and the register writes at the partitions' ports, which no
# CHANNEL_ENABLE or STATUS_REQUEST write may reach
[[extra_bench]]
top = "gifhorn_tb"
files = ["rtl/gifhorn_synchronizer.sv", "rtl/gifhorn_steering.sv", "rtl/gifhorn_config_decoder.sv",
         "rtl/gifhorn_report_merger.sv", "rtl/gifhorn_queue_memory.sv", "rtl/gifhorn_report_queue.sv",
         "rtl/gifhorn_mbist_controller.sv", "rtl/gifhorn_tap.sv", "rtl/gifhorn_tap_crossing.sv", "rtl/gifhorn.sv",
         "tb/gifhorn_tap_driver.sv", "tb/gifhorn_tb.sv", "tb/gifhorn_internal_checks.sv"]
plusargs = ["+test=mbist +fault=ring", "+test=mbist +fault=bank", "+test=mbist +fault=queue", "+test=virus +check=busy",
            "+test=workload +check=accesses", "+test=config +check=config"]
