Flat timing across both levels
==============================

``make flat-timing`` at commit ``8a4caa0`` (the top's grid with 14 um
TopMetal2 straps and its repair with a slew margin), on the routed top with the
routed partition's netlist and parasitics in each of its four copies
(``flow/flat_timing.tcl``). Each mode runs at each corner in a session of its
own, with only that corner's Liberty loaded, and ``flow/flat_summary.py``
collects the figures and checks them: every setup and hold slack at or above
zero, no clock pin without a clock, at most 5.1 ns of insertion from the
block's ``clk`` to any flop, clock gate or SRAM clock pin, and at most 2.7 ns
from a partition's ``clk`` pin to any sink inside it. The check runs in CI
and was seen to fail on a negative hold slack, a partition insertion of
2.75 ns and a missing figure.

Parasitics are the flow's own extraction, with the wire capacitance scaled
as sign-off reads each corner (1.12 slow, 0.88 fast). The constraints are the
sign-off modes' own (``SDC_MODE``), with 5% OCV and the port budgets counted
from the mean clock arrival over all registers of the flat design.

Results
-------

Slack and TNS in ns. Insertion is the arrival of the rising edge, from the
``clk`` port for the block and from the partition's ``clk`` pin (its first
cell input) for a partition; the partition columns give the extremes over the
four copies. 15,455 clock pins, none without a clock, in every run.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
     - TNS (setup, hold)
     - Block insertion
     - Block skew
     - Partition insertion
     - Partition skew
   * - func
     - slow
     - +0.438
     - +0.222
     - 0, 0
     - 1.856 to 3.708
     - 1.852
     - 0.766 to 2.183
     - 1.414
   * - func
     - fast
     - +2.762
     - +0.075
     - 0, 0
     - 0.749 to 1.478
     - 0.729
     - 0.320 to 0.962
     - 0.641
   * - scan_shift
     - slow
     - +2.534
     - +0.222
     - 0, 0
     - as func
     - as func
     - as func
     - as func
   * - scan_shift
     - fast
     - +5.801
     - +0.075
     - 0, 0
     - as func
     - as func
     - as func
     - as func
   * - scan_capture
     - slow, fast
     - +0.438, +2.762
     - +0.222, +0.075
     - 0, 0
     - as func
     - as func
     - as func
     - as func
   * - mbist
     - slow, fast
     - +0.438, +2.762
     - +0.222, +0.075
     - 0, 0
     - as func
     - as func
     - as func
     - as func

The clock tree is the same in every mode (test_mode selects no clock), so the
insertion figures repeat. The early end of each range is the SRAM clock
pins, which the tree clocks about 1.4 ns before the partitions' flops at the
slow corner; the late end is the top's report and test registers, which sit
on the branch balanced to the partitions' insertion (design review R8).

Paths across the partitions' edges: hold +0.155 ns (fast) and +0.530 ns
(slow), the worst from a partition's report register to the merger's buffer;
setup +4.841 ns (slow).

The hold miss that this check first found
------------------------------------------

Before this commit the flat run gave hold -0.055 ns at the fast corner on
the top's input ``scan_in[33]``, into the first flop of a top chain. The top's
own timing counts the port budget from the mean clock arrival over its own
registers, all on the late branch, and passed with +0.076 ns; flat timing
counts it from the mean over the partitions' registers as well, which lies
0.25 ns earlier at the fast corner (1.070 ns against the flop's 1.320 ns).
The layout stages of the top now time its ``clk`` inputs' hold 0.3 ns beyond
the budget (``flow/sdc/gifhorn_scan.sdc``, layout mode only), so repair pads
them; sign-off's modes keep the budget's minimum of 0. The top's routed
setup slack went from +1.998 to +1.174 ns with the padding (its own timing,
slow corner), and flat hold became +0.080 ns at commit ``b81a3a9``. The wider
TopMetal2 straps of ``1860ee7`` and the slew margin of ``8a4caa0`` moved the
top's placement and tree a little: flat hold +0.075 ns, and 0.29 ns more
insertion to the top's last sinks.
