Flat timing across both levels
==============================

``make flat-timing`` on the layouts of release 1.0, with the routed top and
the routed partition's netlist and parasitics in each of its four copies
(``flow/flat_timing.tcl``). Each mode runs at each corner in a separate
session, with only that corner's Liberty loaded, and ``flow/flat_summary.py``
collects the figures and checks them. Every setup and hold slack must be at
or above zero, every clock pin must have a clock, the insertion from the
block's ``clk`` to any flop, clock gate or SRAM clock pin must be at most
5.1 ns, and from a partition's ``clk`` pin to any sink inside it at most
2.7 ns. The check runs in CI and was seen to fail on a negative hold slack,
a negative memory write hold, a partition insertion of 2.75 ns and a
missing figure.

Parasitics are the flow's own extraction, with the wire capacitance scaled
as sign-off reads each corner (1.12 slow, 0.88 fast). The constraints are the
sign-off modes' own (``SDC_MODE``), with 5% OCV and the port budgets counted
from the mean clock arrival over all registers of the flat design.

Results
-------

Slack and TNS in ns. Insertion is the arrival of the rising edge, from the
``clk`` port for the block and from the partition's ``clk`` pin (its first
cell input) for a partition. The partition columns give the extremes over
the four copies. 15,207 clock pins, none without a clock, in every run. TNS
is 0 for setup and hold in every run.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
     - Block insertion
     - Block skew
     - Partition insertion
   * - func
     - slow
     - +1.023
     - +0.167
     - 1.830 to 3.011
     - 1.181
     - 0.740 to 1.832
   * - func
     - fast
     - +2.865
     - +0.063
     - 0.752 to 1.217
     - 0.465
     - 0.310 to 0.751
   * - scan_shift
     - slow, fast
     - +3.342, +6.096
     - +0.167, +0.063
     - as func
     - as func
     - as func
   * - scan_capture
     - slow, fast
     - +1.023, +2.865
     - +0.167, +0.063
     - as func
     - as func
     - as func
   * - mbist
     - slow, fast
     - +1.023, +2.865
     - +0.167, +0.063
     - as func
     - as func
     - as func

The clock tree is the same in every mode (``test_mode`` selects no clock), so
the insertion figures repeat. The early end of each range is the SRAM clock
pins, and the late end is the top's report and test registers, which sit on
the branch balanced to the partitions' insertion (design review R8).

Paths across the partitions' edges: hold +0.227 ns (fast) and +0.644 ns
(slow), the worst from a partition's tracker register to a scan output;
setup +5.594 ns (slow).

The memories' clock lead over the registers at their pins, and the worst
read and write slacks of each kind of memory, are in the specification's
section "Clock tree" (func mode; the other modes give the same figures). At
the slow corner the lead is 0.82 to 0.85 ns in the partitions and 0.53 to
0.55 ns at the top.

Against the layouts of ``8a4caa0``
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure (func)
     - ``8a4caa0``
     - Release 1.0
   * - Setup, slow
     - +0.438
     - +1.023
   * - Hold, fast
     - +0.075
     - +0.063
   * - Hold across the partitions' edges, fast
     - +0.155
     - +0.227
   * - Insertion to the block's last sink, slow
     - 3.708
     - 3.011
   * - Insertion inside a partition, slow
     - 2.183
     - 1.832
   * - Memory clock lead inside a partition, slow
     - about 1.4
     - 0.82 to 0.85

Both the setup gain and the shorter trees came with the partition's new
floorplan (fenced pin channels) and the packed arrays. We did not run the
changes apart, so their shares are not known.

The hold miss that this check first found
------------------------------------------

Before commit ``b81a3a9`` the flat run gave hold -0.055 ns at the fast corner on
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
