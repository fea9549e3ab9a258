Release 2.1 bench: the miss flag
================================

The patched bench checks release 2.1's miss flag (specification, section
"Tracker rule") at the block's ports against the patched reference model.
The model, the bench and the case generator change only through
``eco/model.patch``, ``eco/tb.patch`` and ``eco/tests.patch``, which the
ECO's sources apply to a copy of release 2.0. Every case below is generated
by the patched generator, with its expected reports from the patched model,
and is scored word for word unless said otherwise.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Case
     - Run
     - Content
   * - ``bridges``
     - contexts
     - Every channel at SF9 to SF5, one SF at a time, with the same plan of
       50 windows: a failing window at count 3 before the first report, a
       report with window 8, a bridged noise window, a bridged window at
       the bin N/2 away, two noise windows that end the run, a report with
       window 21, the SF turned off and on after a bridged window (report
       with window 26) and again after a held window with the flag clear
       (report with window 31), six held windows that move the tone up by
       3 bins, a far window and a noise window that end the run (report
       with window 43), and a noise window bridged after a held one. 400
       reports.
   * - ``bridge_examples``
     - preamble_all
     - The specification's example at SF7 (noise in windows 0 to 9, a tone
       at bin 100 in windows 10 to 21) on channels 0 to 10 and 14, each
       with other windows faded or moved to bin 140, and three held runs
       across a channel disable on channels 11 to 13. 19 reports.
   * - ``bridge_rounds``
     - preamble_all
     - The 12 variants of ``bridge_examples`` at SF5, in 6 rounds that put
       every variant on every lane. 120 reports.
   * - ``clear_sweep``
     - toggles
     - SF5 on channels 0 and 5, with the SF turned off and on at 16 delays
       after the last sample of a window of a held run (design review R50).
   * - ``mbist`` (changed)
     - mbist
     - 12 channels in every partition hold count 3 and hold-off at the
       BIST command, 8 of them with the flag set and 4 with it clear, and
       must report again with window 4 after the hand-back.
   * - ``backpressure`` (changed)
     - backpressure
     - In groups 16 to 19, which end as the queue fills up, every channel
       fades for one window after the group's report and keeps its bin for
       four more windows, which must not report again.
   * - ``bridges_lanes1``, ``bridge_examples_lanes1``,
       ``bridge_rounds_lanes1``, ``bist_lanes1``
     - lanes1
     - The same on a LANES = 1 build (channels 0 to 7 served), and a memory
       BIST with all 8 channels holding off, 4 with the flag set. 200, 10,
       60 and 8 reports.

We hold the stream before each SF toggle of ``bridges`` until the lanes
have drained, so that no window is open at the write. The clear sweep takes
three report files from the model: the toggle window updated before the
clear (``expected.hex``), after it (``late.hex``) or dropped at the start of
its job (``dropped.hex``). Each channel must give exactly the reports of one
order, and both of the first two orders must appear in the sweep, so a
change of the lane's latency fails the run and cannot leave the same cycle
unswept.

Where the rule is checked
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 44 18 16

   * - Behaviour
     - Where
     - Contexts
     - LANES = 1
   * - (a) one window that fails to qualify inside a long preamble after its
       report gives exactly one report
     - ``bridges`` windows 9 and 45 (noise), then windows 10 to 15 and 46
       to 49; ``bridge_examples`` and ``bridge_rounds`` variants 1 (the
       specification's window 16), 9 and 14; ``backpressure`` groups 16 to
       19
     - all 80; SF5 and SF7 on every lane
     - all served
   * - (b) one window at a bin that does not agree, likewise
     - ``bridges`` window 11 (bin N/2 away); variants 3 (bin 140 for 100 at
       SF7) and 7
     - all 80
     - all served
   * - (c) two failing windows in a row end the run, and the next report
       comes with the fourth qualifying window after them
     - ``bridges`` windows 16 and 17, report with window 21, and windows 38
       (far bin) and 39 (noise), report with window 43; variants 2 (two
       fades), 6 (far bin, then a fade) and 8 (a fade, then the far bin)
     - all 80
     - all served
   * - (d) a failing window before the first report behaves as in release
       2.0
     - ``bridges`` window 4 (noise at count 3), report with window 8;
       variants 4 (fade) and 5 (far bin) at window 12, report with window 16
     - all 80
     - all served
   * - (e) an SF disable or a memory BIST between the gap and the next window
       clears the flag
     - ``bridges``: SF off and on after the bridged window 22, report with
       window 26; ``mbist`` and ``bist_lanes1``: BIST after the bridged
       window 6 and half a window, report with window 4 after the hand-back
     - SF: all 80; BIST: SF5 on 8 channels, every partition
     - SF: all served; BIST: SF5 on 4 channels

The flag's own clear cannot be seen at the ports. A set flag only ever
stands beside a set hold-off, every clear of the flag also clears the
hold-off, and the next window of the context writes the flag again while the
hold-off is clear. What (e) checks is that the run is gone after the disable
or the BIST (the next report needs four new windows). The own mutants that
keep the flag through a disable or a hand-back survive, and sign-off's proof
finds its own mutant of that clear (partition mutant 96, the flag set to 1
by the clear) equivalent.

Directed cases of design review R44
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Case
     - Where
     - Reports
   * - The specification's example, window 16 faded
     - ``bridge_examples`` channel 1
     - window 13 only (release 2.0 also reported window 20)
   * - Windows 16 and 17 faded
     - channel 2
     - windows 13 and 21
   * - Window 16 at bin 140
     - channel 3
     - window 13 only. The last bin stays 100: a last bin of 140 would end
       the run at window 17 and report with window 20.
   * - Far bin (N/2 away)
     - ``bridges`` window 11, every context
     - none until the two fades
   * - Failing window before the first report
     - ``bridges`` window 4; channels 4 and 5
     - window 8 of the phase; window 16
   * - SF disable with the flag set, with it clear
     - ``bridges`` after windows 22 and 27
     - windows 26 and 31
   * - BIST with the flag set, with it clear
     - ``mbist`` channels 1, 4, 7, 8, 9, 10, 12, 14 and 2, 5, 11, 15;
       ``bist_lanes1``
     - window 4 after the hand-back
   * - SF disable in the cycle of the window end (R50)
     - ``clear_sweep``
     - see below
   * - A drop, then a fade
     - ``backpressure`` groups 17 to 19 (reports dropped), then a fade and
       four windows at the same bin; a far bin then a fade in variant 6
     - no second report, and drop counts equal to the missing reports
   * - Overload with bridging on
     - ``backpressure``
     - see below
   * - Channel disable between a held run and a new preamble at bin plus or
       minus 1 (R49)
     - ``bridge_examples`` channels 11 to 13
     - see below

Overload. The backpressure run still fills the queue and drops reports,
and the drop counts still add up and saturate. From the partition
configuration's bench run (``build/signoff/gifhorn_partition_miss_flag.bench``)::

   received 266 of 320 preamble reports
   partition 0: 67 reports received, 13 missing, drop counts add up to 13
   partition 1: 67 reports received, 13 missing, drop counts add up to 13
   partition 2: 66 reports received, 14 missing, drop counts add up to 14
   partition 3: 66 reports received, 14 missing, drop counts add up to 14
   after the second overload: largest drop counts 31, 31, 31 and 31

The 54 dropped reports come from groups 16 to 19, which all fade after
their report. A second report of the same bin would be
dropped as well, so the drop count is what catches it: our mutant
``count_and_holdoff_while_bridged``, which behaves as release 2.0 in a
bridged window, gives drop counts of 29 and 30 for 13 and 14 missing reports
in this run and fails it.

SF disable in the window's cycle (R50). The sweep sends SF_ENABLE = 0x00
and 0x01 at 188 to 203 cycles after the last sample of the toggle window,
each time from reset and with the lanes idle. At 188 to 195 the clear comes
first and the toggle window counts after it, so the second report comes with
the third tone window after the toggle. From 196 on it comes with the
fourth, as for an update before the clear. The probe of the mutant runner
counts two window ends of a held run in the cycle of their SF's clear in the
toggles run, channel 0 (flag clear) and channel 5 (flag set), both at delay
196. There the RTL clears count, hold-off and flag and loads the last bin,
and the reports are those of an update followed by the clear. A clear that
lost to the update would leave the run held and give no second report
(mutant ``sf_disable_loses_to_window``, caught). The load of the last bin in
that cycle cannot be seen, since the count is 0 afterwards, and the mutant
that keeps the last bin there (``bridge_during_sf_disable``) survives.

Channel disable between a held run and a new preamble (R49). The model and
the RTL agree. Channels 11 and 12 hold a run at bin 60 (report with window
13), get noise in window 16 with the disable in its middle for six rounds,
and carry a new preamble at bin 61 or 59 from window 17. The context is kept
across the gap, window 16 fails and is bridged, window 17 agrees with the
kept last bin 60, and the new preamble continues the old run. It is never
reported. Release 2.0's rule reports it with window 20 (we ran the case
through the model with the flag forced on before every window, which also
gives channels 1, 3, 9 and 14 their second report). Channel 13, whose new
preamble is at bin 124, ends the run at window 17 and reports with window 20
in both releases. When the window that spans the gap qualifies and agrees
instead, for example with half a window of the old tone in it, the run is
held in both releases and a new preamble within one bin is not reported
either. The model's test ``test_held_run_across_a_channel_disable`` shows the
same at SF5.

Own mutants
-----------

Each mutant in ``eco/mutants/`` is a small patch of the patched tracker.
``tests/eco_mutants/run.sh BUILD_FOLDER`` applies the ECO patches to a
scratch copy, builds the main bench with Verilator as sign-off does, and
runs its 12 runs on the unmutated copy, which must all pass. A probe bound
into the tracker must count bridged windows and a window end of a held run
in the cycle of its SF's clear. Each mutant is then built on its own copy
and run until a run fails, the runs with the new cases first. The runner
fails on a mutant that survives unless ``eco/mutants/no_output_change.txt``
lists it with its reason, on a listed mutant that is caught, and on a
mutant that does not apply or build.

.. list-table::
   :header-rows: 1
   :widths: 38 44 18

   * - Mutant
     - Change
     - Caught by
   * - ``flag_never_set``
     - the flag stays 0
     - preamble_all
   * - ``flag_never_cleared``
     - the next window does not clear the flag
     - preamble_all
   * - ``flag_set_by_any_held_window``
     - a window that qualifies and agrees also sets the flag
     - preamble_all
   * - ``flag_set_by_failing_window_only``
     - a far bin does not set the flag
     - preamble_all
   * - ``flag_set_by_far_bin_only``
     - a failing window does not set the flag
     - preamble_all
   * - ``flag_agree_inverted_in_one_sf5_context``,
       ``flag_agree_inverted_in_one_sf9_context``
     - in one context of lane 1 (its first channel at SF5, its second at
       SF9), a far bin clears the flag and a good window sets it
     - preamble_all (SF5), contexts (SF9)
   * - ``flag_kept_by_sf_disable``
     - the SF disable does not clear the flag
     - survives, no output changes
   * - ``flag_kept_by_hand_back``
     - the BIST hand-back does not clear the flag
     - survives, no output changes
   * - ``flag_shared_by_lane_channels``
     - both channels of a lane read the flag of channel 0
     - preamble_all
   * - ``flag_shared_by_channel_sfs``
     - every SF of a channel reads the flag of SF5
     - preamble_all
   * - ``last_bin_while_bridged``
     - a bridged far bin loads the last bin
     - preamble_all
   * - ``last_bin_kept_while_held``
     - a held window that agrees does not load the last bin
     - preamble_all
   * - ``last_bin_kept_while_held_in_one_sf5_context``,
       ``last_bin_kept_while_held_in_one_sf9_context``
     - the same in one context of lane 1, as above
     - preamble_all (SF5), contexts (SF9)
   * - ``count_while_bridged``
     - the count updates in a bridged window
     - preamble_all
   * - ``holdoff_while_bridged``
     - the hold-off updates in a bridged window
     - preamble_all
   * - ``count_and_holdoff_while_bridged``
     - both update (release 2.0's run)
     - preamble_all
   * - ``bridge_before_first_report``
     - a failing window at count 1 to 3 is bridged
     - preamble_all
   * - ``bridge_at_count_three``
     - a failing window at count 3 is bridged
     - contexts
   * - ``bridge_twice_in_a_row``
     - the flag does not stop a second bridge
     - preamble_all
   * - ``noise_held_while_bridged``
     - a bridged window leaves the noise mean
     - preamble_all
   * - ``bridge_during_sf_disable``
     - a window in the cycle of its SF's clear counts as held
     - survives, no output changes
   * - ``sf_disable_loses_to_window``
     - the window's update wins over the SF clear in the same cycle
     - toggles

The four mutants of one context copy the two survivors of sign-off's first
top draw on this bench (below) into a context at SF5, which
``bridge_rounds`` reaches, and one at SF9, which only the last segments of
``bridges`` reach. 21 of the 21 mutants that change an output are caught,
and the 3 that change none survive as listed. The whole run took 431 s on
four cores (``taskset -c 4-7 tests/eco_mutants/run.sh build/eco_mutants``).
With ``tests/eco_mutants/reordered_clear.patch`` as a bad input, a harmless
mutant that only swaps the two terms of the flag's clear, the runner
printed::

   mutant reordered_clear: SURVIVED every run
   eco mutants: 0 caught, 1 survived of 1, 176 s
   eco mutants: FAIL

Sign-off
--------

All runs with ``taskset -c 4-7 signoff run ... -j 4`` on the patches of this
record. The main bench alone was run on copies of both configurations
without their ``[[extra_bench]]`` tables (``build/release_count/``),
since ``--release`` does not combine with ``--only``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - Partition
     - Top
     - Bar
   * - lock, design, bench
     - pass (15 items)
     - pass (16 items)
     -
   * - Coverage, main and extra bench (lines / branches)
     - 100% / 100%
     - 100% / 99.8%
     - 90% / 90%
   * - Coverage, main bench alone
     - 99.5% / 99.5%
     - 99.5% / 99.4%
     - 90% / 90%
   * - Mutants, main bench alone, all
     - 27 of 30 (90%)
     - 29 of 30 (96.7%)
     - 26 of 30
   * - Mutants, main bench alone, control
     - 17 of 20 (85%)
     - 19 of 20 (95%)
     - 14 of 20
   * - LANES = 1 run (``build/eco/src/tests/lanes1/run.sh``)
     - pass, 1,281,034 cycles
     -
     -

Every line and branch of the tracker is reached. What coverage leaves is
release 2.0's: the BIST mismatch branches of the ring, bank and queue memory
wrappers with the main bench alone, and the merger's saturation of waiting
status requests at the top.

No survivor of sign-off's draw lies in the miss flag's logic. The
partition's are release 2.0's survivors of the main bench alone: the
CONTROL address compare with bit 4 stuck at 0 (5), the reset synchronizer's
second flop without reset (13), a tracker's clear of its window flag (29),
``buffer_valid_q`` and ``operand_valid_q`` without reset (93, 105) and the
sequencer's BUTTERFLY read of port B (110). The top's are a BIST drain count bit (3) and a
sequencer read constant (103). Sign-off's proof finds partition mutant 96,
the flag written 1 by a clear, equivalent.

Before and after
----------------

The first top draw on this bench, with ``bridge_examples`` but before
``bridge_rounds`` and the last segments of ``bridges``, left two survivors in
the new logic, both in lane 1 of partition 0: mutant 28, ``agree`` stuck at
0 in the last bin's load (a held window that agrees keeps the old last bin),
and mutant 105, ``agree`` inverted in the flag's input (a far bin clears the
flag and a good window sets it). Each is one operator of one context, and
the examples case ran each variant in one context only. ``bridge_rounds``
alone did not catch them either (the run with it passes with mutant 28 on),
so the contexts they sit in are not at SF5. The drifting held windows and
the far window followed by a fade now run in every context (``bridges``),
and the contexts run catches both.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Draw, main bench alone
     - Bench as landed
     - With ``bridge_examples`` only
     - Final
   * - Sign-off mutants, partition, all
     - 27 of 30
     - 27 of 30
     - 27 of 30
   * - Sign-off mutants, partition, control
     - 17 of 20
     - 17 of 20
     - 17 of 20
   * - Sign-off mutants, top, all
     - 28 of 30 (28 survives)
     - 28 of 30 (28 survives)
     - 29 of 30
   * - Sign-off mutants, top, control
     - 18 of 20 (105 survives)
     - 18 of 20 (105 survives)
     - 19 of 20
   * - Own mutants that change an output
     - 13 of 21
     - 17 of 17 (20 mutants then)
     - 21 of 21

The bench as landed (``git archive`` of the committed patches, sign-off
and the runner run in a copy of its own) leaves these own mutants:
``flag_set_by_any_held_window``, ``flag_set_by_failing_window_only``,
``last_bin_kept_while_held``, ``sf_disable_loses_to_window`` and the four of
one context. Its toggles run also never brings a window end of a held run
into the cycle of its SF's clear (the probe counts 0), so its runner fails
before the mutants as well.

The new cases lengthen five runs. In cycles of the bench, before (the bench
as it landed) and after:

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - contexts
     - 696,438
     - 1,093,263
   * - preamble_all
     - 142,678
     - 321,294
   * - toggles
     - 115,322
     - 187,722
   * - backpressure
     - 147,092
     - 167,572
   * - lanes1 (LANES = 1 build)
     - 660,076
     - 1,281,034

The twelve runs take 29.0 s of simulation together in the partition's
bench check, against 19.4 s before (both with four runs at a time). The
watchdog of the bridges case is raised from 800,000 to 1,500,000 cycles,
since the case now takes about one million.

Weaknesses and what was not run
-------------------------------

* The flag's clear by SF disable and by BIST hand-back, and the last-bin
  load in the cycle of an SF clear, cannot be seen at the ports. Three own
  mutants survive for that reason, with a written argument and no proof of
  our own (sign-off's proof covers its mutant 96, a close relative).
* BIST with a set flag is checked at SF5 only.
* The same-cycle clear is reached in two contexts only (channels 0 and 5 at
  SF5), and only because the sweep's delays fit today's job latency. The run
  fails if the latency moves out of the swept range.
* The bridges case gives every channel the same plan at the same time, so
  faults that mix up contexts are caught by the examples and rounds cases,
  at SF7 and SF5 only.
* A second report after a dropped one shows only through the drop counts,
  since it would be dropped too.
* Gate-level simulation of the patched bench was not run (the ECO's netlists
  are not built in this clone), nor the whole ``--release`` runs of either
  configuration, nor other seeds of sign-off's mutant draw.
* The sweep never saw the third order (job dropped), so ``dropped.hex`` is
  checked against the RTL in no run.
* The contexts run is now the longest (1,093,263 cycles, about 9 s), which
  lengthens gate-level simulation and sign-off's mutant runs. Their time on
  the netlists was not measured.
* No make target or CI step runs the ECO's LANES = 1 run or the own mutant
  runner. We ran both by hand.
* What a gateway should do about R49 is not written into the interface
  specification here.
