Channel enable ECO on the routed top
====================================

Release 1.1 adds ``CHANNEL_ENABLE`` (specification, section "Channel enable
ECO (release 1.1)") as an ECO on the routed top of release 1.0. The start is
``build/gifhorn/final/gifhorn.odb`` as make rebuilds it from the release's
scripts, which gives the release's DEF, netlist and GDS bit for bit (same
sha256 as the release run's). ``flow/eco_channel_enable.tcl`` adds the
correction logic, ``flow/eco.tcl`` and ``flow/finish.tcl`` of the flow repair,
fill and extract it, and the GDS merge follows (``make eco-final``, about two
minutes on four threads). The figures below are from commit ``62320d5``'s
layout (release 1.1.1), whose sign-off is
``signoff/gifhorn_channel_enable.toml``; the column "Release 1.1" gives the
first ECO layout, commit ``3d64663``, released at ``d88e8e3``.

What the ECO changes
--------------------

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Figure
     - ECO
     - Release 1.1
     - Plan, limit or release 1.0
   * - Cells added (sign-off's ``cells_added``)
     - 334
     - 334
     - at most 360
   * - Cells of the correction logic, synthesized alone at 3.0 ns
     - 303 (33 flops)
     - 303 (33 flops)
     - about 200 first estimated
   * - Released cells moved or removed
     - 0
     - 0
     - 0
   * - Released cells resized
     - 7: the five delay cells that drive sample nets read by the new
       logic (``max_cap5902``, ``max_cap5903``, ``max_cap5914``,
       ``max_cap5916``, ``max_cap5919``) become ``buf_2`` in place, and the
       post-route ECO stage sizes ``hold6728`` and ``hold6742`` down to
       ``buf_1``
     - 2 (``hold6728``, ``hold6742``)
     -
   * - Nets rerouted (``nets_rerouted``)
     - 679
     - 671
     - at most 700
   * - Setup WNS of the top, sign-off
     - +1.3763 ns (``m_axis_tdata[43]``)
     - +1.3726 ns
     - at least +1.372 (release 1.0, +1.3724)
   * - Hold WNS of the top, sign-off
     - +0.1022 ns (``u_tap_crossing``, as in release 1.0)
     - +0.1022 ns
     - at least +0.102 (release 1.0, +0.10215)
   * - Mean clock arrival at the top's registers, slow corner (sign-off)
     - 2.7896 ns
     - 2.808 ns
     - 2.7904 in release 1.0
   * - Load of the clock's root wire, sign-off's extraction
     - 149.9 fF
     - 158.8 fF
     - 153.4 in release 1.0
   * - Largest insertion in flat timing, slow corner
     - 3.007 ns
     - 3.041 ns
     - 3.011 in release 1.0, cap 5.1
   * - Utilization of the logic areas, final cells
     - 67.8% (input area 80%)
     - 67.8%
     - 63.9% in release 1.0
   * - Top power under the virus
     - 369.4 mW
     - 369.4 mW
     - 369.1 in release 1.0
   * - Top's worst static drop under the virus, VDD and VSS (sign-off)
     - 3.48, 6.08 mV
     - 5.75, 2.52 mV
     - 5.50, 7.85 mV in release 1.0
   * - Block at 1.25 times virus power, VDD and VSS
     - 4.76, 8.24 mV
     - 7.79, 3.69 mV
     - 7.48, 10.57 mV in release 1.0; 24 mV a rail

The new cells by kind are 47 ``inv_1``, 47 ``a22oi_1``, 36 ``o21ai_1``, 33
``sdfrbpq_1``, 32 ``buf_1``, 29 ``nand2_1``, 17 ``a21o_1``, 16 ``nor2_1``, 11
``nor2b_1``, 10 ``a21oi_1``, 8 ``and2_1``, 7 ``buf_2``, 7 ``nor3_1``, 6
``buf_8`` (the clock branch and leaves), 6 ``nand2b_1``, 4 each of
``nand3_1``, ``xnor2_1`` and ``nand4_1``, 3 ``nor4_1``, 2 ``or2_1``, and one
each of ``mux4_1``, ``and3_1``, ``or3_1``, ``a221oi_1`` and ``buf_4``. A
metal-only version of this change would have needed about 35 spare scan
flops and 300 spare gates of these kinds within about 150 um of steering,
some 4,400 um2 or a fifth of the input area, placed at release 1.0, and the
five ``buf_2`` in place of the sample nets' delay cells would have been a
swap of cells with the same pins and a new wire for each. The release placed
no spare cells, so the ECO places new ones and keeps only the released
cells' places.

.. image:: eco_changed_area.png
   :alt: the input area and the west part of the report area, the added cells highlighted

The picture shows the input area (left) and the west edge of the report area
(right) of the ECO's final layout, with the added cells highlighted
(``make eco-picture``). A few cells that decode the BIST state and the
queue's status flags stand by the test logic at the south end, which they
read, and are outside the picture.

Scan chains of the top, after the ECO: chain 32 holds 179 flops, chain 33
holds 211 (178 and the 33 new flops, after ``u_config_decoder.cfg_data_q[10]``),
and chains 34 and 35 hold 178. The scan shift simulation passes through all 36
chains of the ECO netlist (``make eco-scan``).

Closing the timing
------------------

The first pass met timing in the flow but lost more than a nanosecond against
the release on the steering registers. Each later run found one cause in the
paths and the clock reports. Slacks are sign-off's at the slow corner, except
the first row, which is the flow's.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Run
     - Setup WNS
     - Cause found, fix for the next run
   * - Correction logic synthesized at 7.889 ns, cells at the centre of
       their neighbours
     - +0.32 (flow)
     - The saturating counter came out as a ripple chain of 16 weak gates.
       Synthesize at a tighter clock (5.0, then 3.0 ns).
   * - Released next states read by cells anywhere
     - +0.61 (flow)
     - The released D nets took long wires to the new gates, and the sample
       inputs were read at the west edge. Put each cell that drives a moved D
       pin or reads a released next state on that register, and read the
       samples after their buffer chain.
   * - New flops on nearby reset nets
     - +1.02 (flow)
     - Recovery from ``test_mode`` through the reset tree lost 0.3 ns. Give
       each cluster of eight flops one reset buffer.
   * - New leaves on the parents of nearby leaves
     - +1.253
     - A parent that also clocked ``out_data_q`` arrived later and cost the
       ``m_axis`` paths. Hang all new leaves on one branch buffer next to the
       driver of a trunk net that clocks no port register or memory.
   * - Cells legalized wherever rows were free
     - +0.98
     - Cells outside the fenced logic areas went to the repeater lanes, up
       to 200 um away. Join each cell to the nearest logic area with room,
       and spread them there with the placer, released cells locked.
   * - Valid input read by the count correction
     - +1.119
     - The new wire from the valid input's buffer in the west lane ran
       beside the clock's root wire, whose load rose from 153 to 160 fF and
       delayed every sink by about 20 ps. Compute the count after a disabled
       pop from the released count and the partition's ready bit instead.
   * - Release 1.1 (``3d64663``)
     - +1.3726
     - Hold +0.1022 ns. All goals of the ECO's sign-off pass, but the
       largest insertion grows from 3.011 to 3.041 ns.

Two runs that did not help are kept out of the flow: the placer run on the
new cells before they joined logic areas spread them over the whole spine
(setup +0.65 ns, clock slew over its limit), and reading the samples through
buffers of their own at the west edge gave +0.89 ns. Forcing the new
steering flops into the input area failed legalization, since its free rows
are in pieces.

Keeping the clock's insertion
-----------------------------

In flat timing every sink of release 1.1's ECO arrived at least 11 ps later
than in release 1.0, and the latest, ``u_report_merger.head_q`` behind
``clknet_14_2_0_clk``, 30 ps later. Two causes were read from the
extraction and the tree: the clock's root wire runs about 1.3 mm on Metal5
through the west channel, and two sample nets that the ECO routes again
took Metal5 tracks four and five pitches from it (13.0 and 7.8 fF of
coupling, the root's load 122.6 fF in the flow's extraction against 127.3);
and the new branch buffer hung on ``clknet_14_2_0_clk``, the trunk of the
latest sinks, which its pin delayed by 19 ps more. Each row below is one ECO
run from the same start, judged by sign-off's slack, frozen, clocks,
electrical and goals checks and by flat timing's largest insertion at the
slow corner.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 46

   * - Run
     - Setup WNS
     - Largest insertion
     - Cause found, fix for the next run
   * - Obstructions from the first track beside clock segments of 100 um
       or more; the 33 new registers forced into their units' area, which
       grows by free stretches of the lane rows north and south of it; the
       branch on a trunk whose sinks arrive 50 ps before the latest
     - not timed
     - 3.13 ns (final stage's report)
     - The obstruction on the first track stood inside the tree's
       non-default spacing, so the router moved the root wire itself (its
       load 159 fF). The input area's free rows hold only 29 scan flops in
       pieces wide enough, so the others went up to 140 um away and the
       clusters spread over 250 um. Start the obstructions beyond that
       spacing, and draw the clusters again after legalization.
   * - Clusters drawn again with ``buf_8`` leaves, and the branch beside the
       trunk's driver, beside the nearest leaf parent or at the leaves'
       centre; or the new leaves on leaf parents near the flops; or only
       trunks with no port register at all below them
     - not timed
     - 2.99 to 3.26 ns (final stage's report)
     - With the registers forced in, the new flops arrived at 2.99 ns at
       best; a branch at the leaves' centre put a long stub on its trunk and
       raised the released ``u_report_merger.head_q[217]`` from 2.964 ns
       (flat timing of release 1.0) to 3.07 ns; every leaf parent near the input area clocks steering's port
       registers, and the nearest trunk clear of them all stood 1,100 um
       away. Keep the registers where they legalize, 7 of them in the report
       area beside the input area, and the release 1.1 rule on port
       registers.
   * - Registers where they legalize; the branch (``buf_8``) beside the
       nearest qualifying leaf parent, on ``clknet_14_4_0_clk``; obstructions
       from the second to the eighth track beside clock segments of 100 um or
       more
     - not timed
     - 3.011
     - The partitions' sinks arrive 5 ps earlier than in release 1.0, but
       short trunk segments on the way to the latest sinks gained coupling
       (``clknet_2_0_0_clk`` 1.8 fF, ``clknet_14_2_0_clk`` 1.7 fF). Take
       segments of 20 um or more.
   * - Segments of 20 um or more
     - +1.351
     - 3.006
     - ``s_axis_tid[0]`` to ``u_steering.head_q[16]``: a sample net pushed
       out of the obstructed tracks ran two tracks from ``net5910`` for
       820 um and added 40 fF of coupling (135 against 112 fF), which its
       released driver, a delay cell left by the release's hold repair,
       turned into 1.0 ns of slew.
   * - Narrower obstructions, up to the fourth, fifth or sixth track
     - +1.342 to +1.372
     - 3.008 to 3.014
     - No width kept setup, hold (+0.1009 to +0.1019 ns at a queue memory's
       data input) and insertion together. The obstructions also came
       within the non-default spacing of the clock nets' own jogs and vias,
       and the router moved 10 released clock nets (702 nets rerouted).
       Measure the free stretches against the clock net's own metal too.
   * - Eighth track, against the clock nets' own metal as well
     - +1.355
     - 3.008
     - 661 nets rerouted, hold +0.1022 ns; ``head_q[16]`` as before. Make
       the five delay cells that drive sample nets read by the new logic
       buffers in their own places.
   * - Those drivers as ``buf_4``
     - +1.3765
     - 2.998
     - The input paths lost so much hold that the flow's post-route stage
       found -0.052 ns at the fast corner, added 13 hold buffers at the west
       edge and moved the released ``input5429`` by 7 um (frozen placement
       fails), with 710 nets rerouted. Use drive 2.
   * - Final: drivers as ``buf_2``
     - +1.3763
     - 3.007
     - Hold +0.1022 ns, 334 cells added, 679 nets rerouted; the post-route
       stage finds no hold miss. All goals pass.
   * - The final ECO with the registers forced into the grown input area
       again
     - +1.329
     - 3.021
     - ``u_steering.head_q[17]`` from ``s_axis_tid[1]``, and 715 nets
       rerouted: the flops' spread still costs more than the ECO may give
       away, so the 7 registers stay in the report area.

The root wire's load in sign-off's extraction is now 149.9 fF against 153.4
in release 1.0, so every sink of the partitions arrives about 5 ps earlier.
The branch's trunk, ``clknet_14_4_0_clk``, holds sinks that arrived by
2.964 ns in release 1.0; the latest of them now arrives at 3.006 ns. The new
flops arrive between 2.89 and 2.94 ns. The TopMetal2 straps carry no signal,
so the choice of their phase (record "The top's uneven VSS drop") changes
none of these figures: both phases give the same routing and slack.

Sign-off and the project's checks
---------------------------------

``signoff run signoff/gifhorn_channel_enable.toml --record`` on this layout
gave SIGNOFF PASS with 31 checks passed (rebuilt, faults and record not
applicable; the record was written in that run; the run without
``--record`` passed 32, record included). Excerpt of its report:

::

   PASS  frozen       6 of 6 items passed
           note: clock_tree: frozen.except allows 39 changes
   PASS  slack        90 of 90 items passed
           pass setup/func/slow_1p08V_125C: 1.3985 ns, m_axis_tready to u_report_queue.read_blocked_q$_DFF_PP0_/D
           pass output_setup/func/slow_1p08V_125C: 1.3763 ns, u_report_queue.out_data_q[43]$_DFFE_PP_/Q to m_axis_tdata[43]
           pass hold/func/fast_1p32V_m40C: 0.10217 ns, u_tap_crossing.u_status_synchronizer.stage1_q[0]... to ...stage2_q[0]...
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS gifhorn_channel_enable: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Equivalence of the ECO netlist with the patched RTL (``make equiv-eco``)
     - Equivalent in both steps, 800 registers paired; a changed added gate
       makes it fail (``make equiv-eco-fault``)
   * - Patched bench on the patched RTL and the ECO netlist (sign-off)
     - 16 of 16 items, all twelve runs pass
   * - Mutants of the patched RTL (sign-off)
     - 29 of 30 and 19 of 20 caught with the extra bench, 96.7% and 85.0%
       with the main bench alone. Two mutants fell in the new logic: the
       channel address compare stuck at 1 is caught, and
       ``channel_select_q`` without its reset was proved equivalent, since
       only a data beat reads it and an address beat always loads it first.
   * - Coverage of the patched RTL (sign-off)
     - 100% of lines, 99.8% of branches
   * - Scan shift (``make eco-scan``)
     - PASS, 36 chains, chain 33 of 211 flops
   * - Memory BIST on the ECO netlist (``make eco-mbist-gate``)
     - PASS, a stuck bit in a ring, a bank and a queue memory found, idle
       BIST 5,160 cycles
   * - Flat timing with the four release partitions (``make eco-flat-timing``)
     - PASS in every mode at both corners: setup +1.023 ns, hold +0.063 ns,
       as in release 1.0; largest insertion 3.007 ns (release 1.0 3.011).
       Of the figures below the worst, the report queue memory's write
       setup at the slow corner reads 1.790 against 1.836 ns and its write
       hold at the fast corner 0.105 against 0.106 ns
   * - Block IR at 1.25 times virus power (``make eco-ir-block``)
     - 4.76 mV on VDD and 8.24 mV on VSS against 24 mV (release 1.0: 7.48
       and 10.57 mV; record "The top's uneven VSS drop")
   * - Views and read-back (``make eco-views eco-views-check``)
     - PASS (release run, ``runs/release.rst``)
   * - Placed-design check on the final layout (``make eco-check-placed``)
     - FAIL, listed in ``signoff/pending``: 67.8% utilization against the
       placement target of 60% within 3 points (release 1.0's final layout
       reads 63.9% and fails the same way), and 7 of the 16 new count flops
       stand in the report area next to the input area; forcing them into
       a grown input area cost setup and insertion (table above)

Open points
-----------

* Setup and hold meet release 1.0's slack with 4.1 ps and 0.01 ps to spare;
  the hold WNS is release 1.0's own path in the TAP crossing, which the ECO
  does not touch.
* The largest insertion keeps 4 ps below release 1.0's. It rests on
  obstructions that only the ECO's own routing sees: a later ECO that
  routes without them can add coupling to the clock's wires again.
* The 7 new count flops in the report area, and utilization of the final
  layout against the placement target, keep the placed-design check open.
* Below the worst figures, some endpoints lose slack against release 1.0:
  the queue memory's write setup by 46 ps and its write hold by 1 ps in flat
  timing, and the queue memory's data input ``A_DIN[25]`` from
  ``push_data_q[57]`` by 0.2 ps of hold at sign-off (0.1076 against
  0.1078 ns).
* Not run: dynamic IR, current density, and the kit's density and extra DRC
  rules, as for release 1.0.
