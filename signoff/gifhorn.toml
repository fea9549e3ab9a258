# Top sign-off: what follows the implementation
include = "signoff/gifhorn.limits.toml"
design = "design.json"

# Timing views of the hardened partition, one for each corner role
[vars]
partition_slow_lib = "build/gifhorn_partition/abstract/gifhorn_partition_slow.lib"
partition_typical_lib = "build/gifhorn_partition/abstract/gifhorn_partition_typical.lib"
partition_fast_lib = "build/gifhorn_partition/abstract/gifhorn_partition_fast.lib"

[files]
synth = "build/gifhorn/synth/gifhorn.v"
def = "build/gifhorn/final/gifhorn.def"
gds = "build/gifhorn/final/gifhorn.gds"

# Memories inside the partitions, and the report queue
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The hardened partition, from its own build; each corner's view is written in a session of its own
[[macro]]
name = "gifhorn_partition"
lef = "build/gifhorn_partition/abstract/gifhorn_partition.lef"
gds = "build/gifhorn_partition/final/gifhorn_partition.gds"
lib = { slow = "$partition_slow_lib", typical = "$partition_typical_lib", fast = "$partition_fast_lib" }

# Power window of the virus run: it opens once every channel has passed three
# 512-sample boundaries, so that every lane runs SF9 jobs inside it
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[[mode]]
name = "func"
sdc = ["flow/sdc/gifhorn.sdc", "flow/sdc/gifhorn_scan.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "scan_shift"
sdc = ["flow/sdc/gifhorn.sdc", "flow/sdc/gifhorn_scan.sdc"]
vars = { SDC_MODE = "scan_shift" }

[[mode]]
name = "scan_capture"
sdc = ["flow/sdc/gifhorn.sdc", "flow/sdc/gifhorn_scan.sdc"]
vars = { SDC_MODE = "scan_capture" }

[[mode]]
name = "mbist"
sdc = ["flow/sdc/gifhorn.sdc", "flow/sdc/gifhorn_scan.sdc"]
vars = { SDC_MODE = "mbist" }

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_partition*"]
reason = "each partition releases rst_n through its own reset synchronizer, which the partition's sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released through the top's two-flop reset synchronizer; each partition has its own"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan_shift", "scan_capture"]
reason = "test_mode passes the pin straight to the reset tree, so the tester drives every register's reset and holds it still around shift and capture"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap_crossing.u_trst_synchronizer.*"]
modes = ["func", "mbist"]
reason = "released into clk through the crossing's reset synchronizer, which resets the request synchronizer and the last-seen register"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "resets the TAP and the tck side of the crossing directly, as IEEE 1149.1 allows, since the tester releases it with TMS high so that Test-Logic-Reset holds; in test modes test_mode also passes it to the clk side"

# TAP commands, tck to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tap_crossing.request_q"]
gated_by = ["u_tap_crossing.u_trst_synchronizer.stage2_q"]
reason = "four-phase request into clk, reset by the synchronized trst_n"

[[crossing]]
scheme = "qualified"
from = ["u_tap_crossing.held_data_q"]
reason = "command bit held in tck until the acknowledge, read only on the synchronized request edge"

# Acknowledge and BIST status, clk to tck
[[crossing]]
scheme = "synchroniser"
from = ["u_tap_crossing.last_seen_q"]
reason = "acknowledge of the four-phase handshake back into tck"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_controller.running_q", "u_mbist_controller.done_q"]
reason = "BIST running and done flags into tck"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_controller.pass_q"]
reason = "pass bits held once BIST is done, read in tck only while the synchronized done flag is high"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan ports stand in the RTL with the top's four scan_out bits tied low, and the top's chains are stitched after global placement"
