Release 3.0 closure at 150 MHz
==============================

Release 3.0 lays both levels out again from release 2.0's floorplan and
scripts, with the tracker's miss flag in the RTL, and closes them at the
150 MHz grade (6.667 ns). The 126.75 MHz grade is signed off on the same
databases (specification, section "Speed grades"). Every layout stage runs
at four threads, so a rerun of the same sources gives the same DEF. The
figures in the first table come from the four whole sign-off runs and from
flat timing of the layout of commit ``acd8281``; the earlier rows come
from the trial layouts named in each section, which were built from the
committed scripts with the one setting changed that the section names.

Against release 2.0
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 2.0 at 7.889 ns
     - Release 3.0 at 6.667 ns
     - Release 3.0 at 7.889 ns
   * - Partition setup, hold (sign-off, ns)
     - +1.215, +0.131
     - +0.290, +0.141
     - +1.512, +0.141
   * - Top setup, hold (sign-off, ns)
     - +1.734, +0.112
     - +0.523, +0.120
     - +1.745, +0.120
   * - Flat setup, hold (ns)
     - +1.137, +0.111
     - +0.228, +0.120
     - +1.450, +0.120
   * - Largest clock insertion inside a partition (flat, ns)
     - 1.805
     - 1.718
     - 1.718
   * - Largest clock insertion in the block (flat, ns)
     - 2.934
     - 2.723
     - 2.723
   * - Ring clock lead, slow and fast (flat, ns)
     - 0.83, 0.33
     - 1.21, 0.51
     - 1.21, 0.51
   * - Partition power under the virus (mW)
     - 89.75
     - 110.13
     - 93.08
   * - Block power under the virus (mW)
     - 372.35
     - 457.02
     - 386.26
   * - Partition's own worst drop, VDD and VSS (mV)
     - 0.37, 0.59
     - 0.84, 1.23
     - 1.04 (worst rail)
   * - Top's worst drop, VDD and VSS (mV)
     - 2.47, 2.39
     - 3.05, 3.09
     - 2.62 (worst rail)
   * - Block at 1.25 times virus power, VDD and VSS (mV)
     - 3.09, 3.30
     - 3.87, 4.69
     - lower power
   * - Synthesized cells of a partition, spares
     - 26,691, 1,080
     - 27,304, 1,296
     - same layout
   * - Throughput (samples per 1,000 cycles)
     - 259.1
     - 259.1
     - 259.1

Worst path of each class
------------------------

Slow-corner setup slack in flat timing (ns), func mode. "Before" is
release 2.0's scripts on the 3.0 netlist at 6.667 ns, the first trial
layout; "after" is the release layout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Release 2.0 at 7.889 ns
     - Before, 6.667 ns
     - After, 6.667 ns
   * - Ring read to register
     - +1.138
     - +0.032
     - +0.303
   * - Bank read
     - +2.441
     - +1.192
     - +1.175
   * - Queue read (top)
     - +2.081
     - +0.856
     - +0.886
   * - Lane multiplier
     - +1.097 to +1.215
     - +0.146
     - +0.591
   * - Tracker last bin, with the miss flag
     - about +1.2 (without the flag)
     - +0.444
     - +0.633
   * - Reset under ``test_mode`` across the partitions' edges (scan_capture)
     - +1.137 or more
     - -0.372
     - +2.067
   * - Top logic and ports
     - +1.734 (top sign-off)
     - +0.843
     - +0.228 (``m_axis_tdata[42]``, a port)

The ring read
-------------

With release 2.0's scripts the ring read was the worst path at 6.667 ns:
+0.032 ns in the flow's timing and +0.045 ns in sign-off's, with the rings'
clock pins at 0.92 ns and their read registers at 1.83 ns. The tree builder
hangs each ring on a leaf five levels down a branch. The fix takes both
rings' clock pins off the built tree and hangs them on one buffer of their
own, fed from the net of the root buffer (``flow/memory_clock.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Trunk (buffers from the root's net)
     - Ring clock pin (ns)
     - Ring read, flow (ns)
     - Latest register (ns)
   * - none (release 2.0's tree)
     - 0.921
     - +0.032
     - 1.831
   * - ``buf_16`` between the pins
     - 0.536
     - +0.390
     - 1.857
   * - ``buf_4``, ``buf_16`` beside the root, ``buf_16`` between the pins
     - 0.763
     - +0.154
     - 1.842
   * - ``buf_8`` beside the root, ``buf_16`` between the pins
     - 0.612
     - +0.316
     - 1.850
   * - ``buf_4`` beside the root, ``buf_16`` between the pins
     - 0.750
     - +0.175
     - 1.842

A ``buf_16`` on the root's net made every register about 26 ps later,
since that net carried only 47 fF, and each extra stage cost the lead 0.08
to 0.23 ns. The two-stage trunk was kept at first, and its flat timing read
+0.316 ns of setup but 1.92 to 1.93 ns of insertion in the partitions and
3.176 ns in the block, against goals of 1.832 and 3.007 ns.

The clock tree
--------------

The latest sinks of the partition were not only the rings' read registers:
the median register sat at 1.80 ns in flat timing, so the whole tree was
late. Its latest branch ran west from the root to 460 um, back east to
1,000 um and west again to its leaf, through twelve levels, some of them
``buf_4`` at 0.17 ns each. The tree stage was run alone with one setting
changed at a time, and its own report read:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Tree settings
     - Latency (ps)
     - Worst slack after its repair (ns)
   * - release 2.0's (``buf_4`` to ``buf_16``, 400 um)
     - 894 to 1,704
     - +0.02
   * - ``-useful_skew 0``
     - 894 to 1,704
     - unchanged
   * - ``-max_skew 0.25``
     - 1,448 to 1,708
     - +0.02
   * - without ``buf_4``
     - 773 to 1,627
     - +0.18
   * - 800 um between buffers
     - 746 to 1,579
     - +0.15
   * - both
     - 709 to 1,539
     - +0.04
   * - ``-load_ratio 1.0``
     - 810 to 1,711
     - +0.23
   * - 60 um clusters
     - 821 to 1,649
     - +0.21

With both changes and the two-stage trunk the whole tree came 0.2 ns
earlier but the rings did not, so their lead fell and the ring read kept
only +0.028 ns. With the single ``buf_16`` between the pins the partition
reached +0.263 ns, its latest register 1.650 ns, and both levels built with
the new settings gave +0.263 ns of setup, +0.110 ns of hold, 1.634 ns of
insertion in a partition and 2.635 ns in the block in flat timing.

Post-route repair
-----------------

The post-route stage still aimed at release 2.0's margins, 1.15 ns in the
partition and 1.6 ns at the top. At 6.667 ns the partition's stage worked
through 2,565 endpoints, added 1,025 cells and routed 3,777 nets again,
and could not repair them all. Aimed at 0.45 ns at both levels it added 590
cells and routed 2,506 nets again, and flat timing was the same or better:
+0.264 ns of setup, +0.106 ns of hold, 1.627 ns in a partition and 2.554 ns
in the block. The partition's port paths, which gain only half of the
1.222 ns at 126.75 MHz, keep +0.96 ns at 150 MHz.

The reset across the partitions' edges
--------------------------------------

Flat timing of every mode showed one more class, with the trees above and
the post-route margin already in: under ``test_mode`` the ``rst_n`` pin
reaches every register through the top's reset wiring and each
partition's reset tree, within one period, and it read -0.372 ns in
``scan_capture`` and ``scan_shift`` at 6.667 ns (+0.850 ns at 7.889 ns,
below the flat goal of +1.023 ns). Of its 6.8 ns, the partition's own tree
took 2.4 ns and the top's wire 4.4 ns, through twenty ``buf_8`` of its
slew tree and four drive-1 cells on long wires, since the wire ends at a
block's pin, where the top's repair saw no check. The top's constraints
now hold that wire to 3 ns (``set_max_delay`` to the partitions' ``rst_n``
pins), and after the top's layout the path reads +2.067 ns. The top's new
tree made the block's latest sink 2.723 ns (2.493 ns before), and the
worst top path is now an output port, ``m_axis_tdata[42]``, at +0.228 ns
(+1.450 ns at 7.889 ns).

Synthesis
---------

Synthesis at 6.667 ns put the ring read first among its estimated paths
(about 0.02 ns short), since it cannot move the memory's clock. Its other
paths were within the estimate's margin. Higher effort built the same
netlist, and the speed goal a slightly worse one (-0.83 ns against -0.77
ns of ideal slack). A synthesis-only constraint with the planned lead and
0.6 ns of extra uncertainty added 500 cells and did not better the
multiplier's paths after layout (+0.307 against +0.25 to +0.50 ns over the
trial layouts above), so it was not kept. The multiplier keeps its
structure and stages.

Sign-off of the layout
----------------------

The four whole sign-off runs of this layout (commit ``acd8281``, ``-j 4``, the
partition before the top at each grade, the tops with ``--record``) all
passed; excerpts of the 150 MHz runs:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 464 s
   PASS  slack        78 of 78 items passed, 950 s
   PASS  drc          3 of 3 items passed, 1236 s
   PASS  ir           2 of 2 items passed, 1283 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS gifhorn_partition_150mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  slack        90 of 90 items passed, 386 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS gifhorn_150mhz: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS gifhorn_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gifhorn: 30 passed; not applicable: frozen, rebuilt, faults, record

   ir block: VDD at 1.25 x virus power 3.87 mV (0.323%), limit 24.0 mV (2%), met
   ir block: VSS at 1.25 x virus power 4.69 mV (0.391%), limit 24.0 mV (2%), met

Flat timing (``make flat-timing-check-150mhz flat-timing-check``) passed
every goal in every mode at both corners and both grades. The release run
repeats all of it from a clean clone (``runs/release.rst``, section
"Release 3.0").

.. image:: layout_partition.png
   :alt: routed partition, the memory column on the west and the logic on the east

.. image:: layout_top.png
   :alt: routed top, the four partitions around the spine

Not done
--------

- The multiplier's structure was not changed; its paths keep +0.59 ns in
  flat timing at 6.667 ns after layout, and the split into 16 x 8 halves
  stays in reserve (specification, section "Speed grades").
- The top's hold keeps +0.120 ns against the goal of +0.102 ns, and its
  worst setup path, the output port ``m_axis_tdata[42]``, +0.228 ns at
  150 MHz and +1.450 ns at 126.75 MHz against +1.376 ns: both are thin.
- The synthesis constraint with the planned lead was tried on the
  partition only and was not kept; no synthesis-only margin is in use.
- No ATPG was run, so capture coverage, the miss flags' included, is not
  measured.
- The partition's Liberty view now gives the rings' clock pins as its
  minimum clock tree path (0.33 ns slow, 0.17 ns fast, against 1.51 and
  0.66 ns for the latest register); the top's tree and flat hold (+0.120
  ns) show no harm, but an integrator reading the view sees that range.
