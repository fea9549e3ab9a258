# Top sign-off settings of release 3.0 at both speed grades, included by each
# grade's configuration beside that grade's locked limits, with the
# partition's views and verdict. The grade names the core clock's period in
# the constraints ($grade, in MHz).

# One layout for both grades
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
lef = "$partition_lef"
gds = "$partition_gds"
report = "$partition_report"
lib = { slow = "$partition_slow_lib", typical = "$partition_typical_lib", fast = "$partition_fast_lib" }

# Power window of the virus run: it opens once every channel has passed three
# 512-sample boundaries, so that every lane runs SF9 jobs inside it
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
# Supply taps: five TopMetal2 landings a rail, one near each die corner and one
# at the centre, each given as the strap points under it. The straps are
# mirror-symmetric about the middle row with a VDD strap on it, so each corner
# VDD landing and the centre VSS landing cover two straps. Generated: written
# by flow/power_grid.tcl into build/gifhorn/power/supply_taps.toml and copied
# here; tests/supply_taps.py checks that the two agree.
sources.VDD = [
  ["TopMetal2", 15.00, 60.00],
  ["TopMetal2", 40.00, 60.00],
  ["TopMetal2", 65.00, 60.00],
  ["TopMetal2", 15.00, 20.00],
  ["TopMetal2", 40.00, 20.00],
  ["TopMetal2", 65.00, 20.00],
  ["TopMetal2", 2885.00, 60.00],
  ["TopMetal2", 2910.00, 60.00],
  ["TopMetal2", 2935.00, 60.00],
  ["TopMetal2", 2885.00, 20.00],
  ["TopMetal2", 2910.00, 20.00],
  ["TopMetal2", 2935.00, 20.00],
  ["TopMetal2", 15.00, 2340.00],
  ["TopMetal2", 40.00, 2340.00],
  ["TopMetal2", 65.00, 2340.00],
  ["TopMetal2", 15.00, 2300.00],
  ["TopMetal2", 40.00, 2300.00],
  ["TopMetal2", 65.00, 2300.00],
  ["TopMetal2", 2885.00, 2340.00],
  ["TopMetal2", 2910.00, 2340.00],
  ["TopMetal2", 2935.00, 2340.00],
  ["TopMetal2", 2885.00, 2300.00],
  ["TopMetal2", 2910.00, 2300.00],
  ["TopMetal2", 2935.00, 2300.00],
  ["TopMetal2", 1420.00, 1180.00],
  ["TopMetal2", 1445.00, 1180.00],
  ["TopMetal2", 1470.00, 1180.00],
]
sources.VSS = [
  ["TopMetal2", 75.00, 40.00],
  ["TopMetal2", 100.00, 40.00],
  ["TopMetal2", 125.00, 40.00],
  ["TopMetal2", 2825.00, 40.00],
  ["TopMetal2", 2850.00, 40.00],
  ["TopMetal2", 2875.00, 40.00],
  ["TopMetal2", 75.00, 2320.00],
  ["TopMetal2", 100.00, 2320.00],
  ["TopMetal2", 125.00, 2320.00],
  ["TopMetal2", 2825.00, 2320.00],
  ["TopMetal2", 2850.00, 2320.00],
  ["TopMetal2", 2875.00, 2320.00],
  ["TopMetal2", 1480.00, 1200.00],
  ["TopMetal2", 1505.00, 1200.00],
  ["TopMetal2", 1530.00, 1200.00],
  ["TopMetal2", 1480.00, 1160.00],
  ["TopMetal2", 1505.00, 1160.00],
  ["TopMetal2", 1530.00, 1160.00],
]

[[mode]]
name = "func"
sdc = ["flow/sdc/gifhorn.sdc", "flow/sdc/gifhorn_scan.sdc"]
vars = { SDC_MODE = "func", SDC_GRADE = "$grade" }

[[mode]]
name = "scan_shift"
sdc = ["flow/sdc/gifhorn.sdc", "flow/sdc/gifhorn_scan.sdc"]
vars = { SDC_MODE = "scan_shift", SDC_GRADE = "$grade" }

[[mode]]
name = "scan_capture"
sdc = ["flow/sdc/gifhorn.sdc", "flow/sdc/gifhorn_scan.sdc"]
vars = { SDC_MODE = "scan_capture", SDC_GRADE = "$grade" }

[[mode]]
name = "mbist"
sdc = ["flow/sdc/gifhorn.sdc", "flow/sdc/gifhorn_scan.sdc"]
vars = { SDC_MODE = "mbist", SDC_GRADE = "$grade" }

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

[[coverage.exclude]]
module = "gifhorn_mbist_controller"
text = ["default: begin"]
reason = "the state register only ever holds the six coded states, so the arm for the two unused codes is never entered"
