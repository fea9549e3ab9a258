# Partition sign-off: what follows the implementation
include = "signoff/gifhorn_partition.limits.toml"
design = "designs/gifhorn_partition.json"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan ports stand in the RTL with scan_out tied low, and the eight chains are stitched after global placement"
