# Partition sign-off: what follows the implementation
include = "signoff/gifhorn_partition.limits.toml"
design = "$partition_design"

# The design description; make power-exercise-off names a copy whose bench
# clears the exercise bit before the power window (design review R2)
[vars]
partition_design = "designs/gifhorn_partition.json"

[files]
synth = "build/gifhorn_partition/synth/gifhorn_partition.v"
def = "build/gifhorn_partition/final/gifhorn_partition.def"
gds = "build/gifhorn_partition/final/gifhorn_partition.gds"

# Rings and spectrum banks
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The report queue's memory, needed only where the top's bench tests the partition
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Power window of the virus run: it opens once every channel has passed three
# 512-sample boundaries, so that every lane runs SF9 jobs inside it
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[[mode]]
name = "func"
sdc = ["flow/sdc/gifhorn_partition.sdc", "flow/sdc/gifhorn_partition_scan.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "scan_shift"
sdc = ["flow/sdc/gifhorn_partition.sdc", "flow/sdc/gifhorn_partition_scan.sdc"]
vars = { SDC_MODE = "scan_shift" }

[[mode]]
name = "scan_capture"
sdc = ["flow/sdc/gifhorn_partition.sdc", "flow/sdc/gifhorn_partition_scan.sdc"]
vars = { SDC_MODE = "scan_capture" }

[[mode]]
name = "mbist"
sdc = ["flow/sdc/gifhorn_partition.sdc", "flow/sdc/gifhorn_partition_scan.sdc"]
vars = { SDC_MODE = "mbist" }

# Every port but the reset and the test pins is registered inside the partition, so
# the period is split half and half with the top. The minimum is 0, so the partition
# pads its own inputs for hold and flat timing shows what is left at the fast corner.
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released through the partition's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan_shift", "scan_capture"]
reason = "test_mode passes the pin straight to the reset tree, so the tester drives every register's reset and holds it still around shift and capture"

[[allow]]
what = "unread_input"
names = ["cfg_data[8]", "cfg_data[9]", "cfg_data[10]", "cfg_data[11]", "cfg_data[12]", "cfg_data[13]", "cfg_data[14]", "cfg_data[15]"]
reason = "the configuration bus carries a register write's 16-bit value as the interface specification gives it, and the partition's three registers (SF enable, threshold, exercise) take its low byte only"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan ports stand in the RTL with scan_out tied low, and the eight chains are stitched after global placement"

# Runs that reach inside the design, which the main bench may not: a stuck
# data bit in one ring, one bank and one queue macro through memory BIST, and
# every memory port busy and every clock gate open through the virus's power
# window, and the ring and bank accesses of the workload, which runs without
# the exercise bit
[[extra_bench]]
top = "gifhorn_tb"
files = ["rtl/gifhorn_synchronizer.sv", "rtl/gifhorn_steering.sv", "rtl/gifhorn_config_decoder.sv",
         "rtl/gifhorn_report_merger.sv", "rtl/gifhorn_queue_memory.sv", "rtl/gifhorn_report_queue.sv",
         "rtl/gifhorn_mbist_controller.sv", "rtl/gifhorn_tap.sv", "rtl/gifhorn_tap_crossing.sv", "rtl/gifhorn.sv",
         "tb/gifhorn_tap_driver.sv", "tb/gifhorn_tb.sv", "tb/gifhorn_internal_checks.sv"]
plusargs = ["+test=mbist +fault=ring", "+test=mbist +fault=bank", "+test=mbist +fault=queue", "+test=virus +check=busy",
            "+test=workload +check=accesses"]

# Coverage: what no input can reach

[[coverage.exclude]]
module = "gifhorn_sine_table"
text = ["9'd3: value", "9'd5: value", "9'd11: value", "9'd13: value", "9'd19: value",
        "9'd21: value", "9'd27: value", "9'd29: value", "9'd35: value", "9'd37: value",
        "9'd43: value", "9'd45: value", "9'd51: value", "9'd53: value", "9'd59: value",
        "9'd61: value", "9'd67: value", "9'd69: value", "9'd75: value", "9'd77: value",
        "9'd83: value", "9'd85: value", "9'd91: value", "9'd93: value", "9'd99: value",
        "9'd101: value", "9'd107: value", "9'd109: value", "9'd115: value", "9'd117: value",
        "9'd123: value", "9'd125: value", "9'd131: value", "9'd133: value", "9'd139: value",
        "9'd141: value", "9'd147: value", "9'd149: value", "9'd155: value", "9'd157: value",
        "9'd163: value", "9'd165: value", "9'd171: value", "9'd173: value", "9'd179: value",
        "9'd181: value", "9'd187: value", "9'd189: value", "9'd195: value", "9'd197: value",
        "9'd203: value", "9'd205: value", "9'd211: value", "9'd213: value", "9'd219: value",
        "9'd221: value", "9'd227: value", "9'd229: value", "9'd235: value", "9'd237: value",
        "9'd243: value", "9'd245: value", "9'd251: value", "9'd253: value"]
reason = "no phase reaches a table index that is 3 or 5 mod 8: a dechirp phase 512n - n*n*2^(9-s) is 0, 4 or 7 mod 8 at SF9 (squares are 0, 1 or 4 mod 8) and even below it, a twiddle phase is even, and the mirrored index 256 - r keeps that set"
