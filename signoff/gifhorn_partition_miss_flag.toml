# Partition sign-off of release 2.1: the miss flag as a metal-only ECO of the
# routed release 2.0 partition
include = "signoff/gifhorn_partition.common.toml"
design = "$partition_design"

[vars]
partition_design = "build/eco/gifhorn_partition.json"
eco_build = "build/gifhorn_partition_eco"

[files]
synth = "$eco_build/synth/gifhorn_partition.v"
def = "$eco_build/final/gifhorn_partition.def"
gds = "$eco_build/final/gifhorn_partition.gds"

# The routed release 2.0 partition, as make rebuilds it, is the start. Every
# base layer stays, and so do its pins, outline and clock tree, and the
# supply and pin wiring on TopMetal1 and TopVia1.
[frozen]
start = "$eco_build/start/gifhorn_partition.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = ["g_lane*.u_tracker.miss_q*",
          "spare_logic2_sdfrbpq_1_0", "spare_logic3_sdfrbpq_1_1", "spare_logic3_sdfrbpq_1_2",
          "spare_logic3_sdfrbpq_1_4", "spare_logic4_sdfrbpq_1_0", "spare_logic4_sdfrbpq_1_3",
          "spare_logic5_sdfrbpq_1_0", "spare_logic6_sdfrbpq_1_0", "spare_logic6_sdfrbpq_1_1",
          "spare_logic6_sdfrbpq_1_2", "spare_logic7_sdfrbpq_1_0", "spare_logic7_sdfrbpq_1_1",
          "spare_logic7_sdfrbpq_1_2", "spare_logic8_sdfrbpq_1_0", "spare_logic8_sdfrbpq_1_1",
          "spare_logic9_sdfrbpq_1_0", "spare_logic9_sdfrbpq_1_1", "spare_logic9_sdfrbpq_1_2",
          "spare_logic9_sdfrbpq_1_3", "spare_logic10_sdfrbpq_1_7"]
reason = "the 20 spare flops that carry the miss flags, listed by the names they had, take the names of their RTL registers (miss_q), so that the RTL check pairs them; each stays in its place, on its clock leaf, reset and scan enable (the ECO stage checks these against the spare)"

# Bounds from the ECO's plan (record "Release 2.1 miss flag ECO"): the 20
# flag registers are renamed spares, and the patch reroutes about 500 nets
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 600

[[extra_bench]]
top = "gifhorn_tb"
files = ["build/eco/src/rtl/gifhorn_synchronizer.sv", "build/eco/src/rtl/gifhorn_steering.sv",
         "build/eco/src/rtl/gifhorn_config_decoder.sv", "build/eco/src/rtl/gifhorn_report_merger.sv",
         "build/eco/src/rtl/gifhorn_queue_memory.sv", "build/eco/src/rtl/gifhorn_report_queue.sv",
         "build/eco/src/rtl/gifhorn_mbist_controller.sv", "build/eco/src/rtl/gifhorn_tap.sv",
         "build/eco/src/rtl/gifhorn_tap_crossing.sv", "build/eco/src/rtl/gifhorn.sv",
         "build/eco/src/tb/gifhorn_tap_driver.sv", "build/eco/src/tb/gifhorn_tb.sv",
         "build/eco/src/tb/gifhorn_internal_checks.sv"]
plusargs = ["+test=mbist +fault=ring", "+test=mbist +fault=bank", "+test=mbist +fault=queue", "+test=virus +check=busy",
            "+test=workload +check=accesses", "+test=config +check=config"]
