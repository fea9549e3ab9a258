Equivalence of the laid-out netlists with the RTL
=================================================

Both levels prove equal to their RTL, first at the end of placement and then
on the final netlists after routing, in about 20 s for the whole run each
time. Each level is proven in two steps. The first proves the
RTL against the synthesized netlist, with the inner stages of synthesis as a
guide, and registers may be matched freely. The second proves the
synthesized netlist against the laid-out netlist register by register.
Together they show that the laid-out netlist behaves as the RTL. The rules
are ``make equiv-partition`` and ``make equiv-top`` (both under
``make equiv``), and ``make equiv-fault`` runs the failing case below. The
placed netlists were proven at commit ``18dd7c1`` and the final ones at
``acf5d8c``, each time on the layouts and synthesized netlists then in the
build folder. The output of the checker is kept in
``tools/logs/equivalence.txt``.

Set-up
------

The RTL ties the scan outputs low and the layout stitches the chains to them,
so ``scan_out`` is taken off the reference and off a copy of each netlist.
``scan_en`` and ``test_mode`` are held at 0, which covers the functional and
memory BIST modes. The memories, and at the top the four partitions, are
compared at their pins. The partition lists ``clk`` as its clock and the top
lists ``clk`` and ``tck``.

The check for glitches on clocks and resets stays on for the first step of
the partition only. The top has two clocks, and in the second step each
stitched flop gets the scan input of the next flop as an added reader, which
the check counts even with ``scan_en`` at 0. Each proof has 600 s of wall time,
and a proof that is undecided, refused or crashes fails its target.

By default the proof reads the netlist that the final stage writes. For an
earlier stage (``EQUIV_STAGE=place``) the rules write the netlist from the
DEF of that stage, because the other stages hand over only a database and a
DEF.
In the final netlists the fill cells (29,068 in the partition and 19,924 at
the top) have no pins and are dropped, and the antenna diodes (327 and 418)
only load their nets and are let off.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Step
     - Placed netlist
     - Final netlist
   * - partition
     - RTL to synthesized netlist
     - equivalent, 14.6 s
     - equivalent, 15.7 s
   * - partition
     - synthesized to laid-out netlist
     - equivalent, 1.4 s
     - equivalent, 1.9 s
   * - top
     - RTL to synthesized netlist
     - equivalent, 0.9 s
     - equivalent, 1.0 s
   * - top
     - synthesized to laid-out netlist
     - equivalent, 0.3 s
     - equivalent, 0.3 s

``make equiv`` took 20.5 s on the placed DEFs and 20.2 s on the final
netlists, with the reference and the copies included, on four cores. Times
are wall times of each proof.

Why two steps
-------------

We first proved the RTL against the placed partition netlist in one step.
Register by register, the proof stopped at once on ``bist_pass``, whose
register has no partner. Synthesis keeps each register that resets to 1 as
its complement in a flop with a clear, because the only flop with a set in
the PDK is a scan cell that synthesis may not use. The partition has nine
such registers (``sf_enable_q``, ``threshold_q[6]``, ``stage_q[0]`` of both
sequencers and the BIST ``pass_q``) and the top nine more. The checker takes
a complemented register only where all clears come straight from a port or a
synchronizer. Ours pass through the ``test_mode`` bypass of the reset
synchronizers, and that setting was refused. With registers matched
freely, the one-step proof was still undecided after 15 minutes, with or
without the stages as a guide. Against the netlist that synthesis wrote, the
stages settle the same proof in 15 s, so we split the proof there.

.. list-table::
   :header-rows: 1

   * - Partition proof
     - Result
     - Wall time
   * - RTL to placed, register by register
     - stopped, registers do not pair
     - 17 s
   * - RTL to placed, complemented registers allowed
     - refused, clears not plain
     - under 1 s
   * - RTL to placed, registers free
     - undecided, 353 points open
     - 900 s
   * - RTL to placed, registers free, stages as guide
     - undecided, 393 points open
     - 900 s
   * - RTL to synthesized, registers free, no stages
     - undecided, 353 points open
     - 900 s
   * - RTL to synthesized with stages, then synthesized to placed
     - equivalent
     - 16 s

Failing case
------------

``make equiv-fault`` copies each laid-out netlist and turns its first
``sg13g2_nand2_1`` into an ``sg13g2_nor2_1`` (``_23340_`` in the partition,
``_3286_`` at the top). It passes only when the second step reports a
difference. In the partition 1,115 compare points differed and the changed
cell was the first suspect named. At the top one point differed (address bit
1 of the low report queue memory) and the changed cell was again named. Both
proofs ended as not equivalent within 5 s, with the same cells and points
on the placed and on the final netlists. The same change made to the
synthesized partition netlist was found by the first step in 64 s.

What is not checked
-------------------

* Scan shift and capture (``test_mode`` or ``scan_en`` at 1) and the scan
  outputs, including the top's wiring of the partitions' chains. The scan
  shift simulation covers these.
* Glitches on clocks and resets, and the crossing between ``tck`` and
  ``clk``. The crossing check of sign-off covers these.
* The inside of the partitions at the top, which the proof of the partition
  covers.
* That the netlist matches the routed layout. The final stage writes both
  from one database, and layout versus schematic in sign-off compares them.
