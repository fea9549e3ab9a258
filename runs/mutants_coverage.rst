Mutants and coverage of the testbench
=====================================

Sign-off draws 30 mutants over all modules and 20 more in control logic at
each level, and the testbench must catch 85% and 70% of them. The first
draws, on the bench as first written, failed at both levels. We answered each
survivor that can be seen at the ports with a better test, and changed no
RTL for it.

Run
---

``make mutants-partition``, ``make mutants-top``, ``make coverage-partition``
and ``make coverage-top`` (``signoff run ... --only mutants`` and
``--only coverage``, four cores, each with its own output folder).

.. list-table::
   :header-rows: 1

   * - Check
     - First draw
     - After the new tests
     - Bar
     - Time
   * - Mutants, partition, all
     - 24 of 30 (80%)
     - 27 of 30 (90%)
     - 85%
     - 6.6 min
   * - Mutants, partition, control
     - 16 of 20
     - 16 of 20
     - 70%
     -
   * - Mutants, top, all
     - 22 of 30 (73%)
     - 29 of 30 (97%)
     - 85%
     - 12.2 min
   * - Mutants, top, control
     - 15 of 20
     - 15 of 20
     - 70%
     -
   * - Coverage, partition (lines / branches)
     - 91.7% / 86.1%
     - 100% / 100% of the points left after the exclusions
     - 90% / 90%
     - 34 s
   * - Coverage, top (lines / branches)
     - 93.7% / 87.6%
     - 94.0% / 90.0%, then 100% / 99.8% with the exclusions
     - 90% / 90%
     - 36 s

What caught the survivors
-------------------------

Most survivors were faults in one tracker context (a stuck hold-off bit, a
count bit, a lost noise mean reset) or in one lane's bin counter, which no
run reached because the cases used few channels and SFs. The ``contexts``
run puts one preamble into each of the 80 tracker contexts (16 channels and
five SFs), with bins above 256 at SF9, and runs the even channels with the
exercise bit set and the odd ones without. The ``toggles`` run turns SF5 off
and on once a window, at delays that step through each lane's jobs, which
caught a pending count that wrapped when an SF was disabled during its
dechirp pass. The mbist run now walks the TAP through all pause and exit
states, the resets run pulses ``rst_n`` with ``test_mode`` high, and the
backpressure run drives every partition's drop count to 31.

Survivors left
--------------

None of these can be seen at the block's ports: decoding of configuration
address bit 4, which the top never drives; the second flop of a partition's
reset synchronizer, which enters reset one cycle later while the top is
already in reset; the hand-back clear of a tracker's window flag and
hold-off, which a new run clears anyway; registers without reset that reload
at the first clock; bank reads whose data nobody uses; a shorter BIST drain
or settle count; and the exercise bit stuck low in one partition, which
changes power alone. One control mutant (a window release of channel 0 at
SF9 in the same cycle as the next window's end) is reachable in principle
and was left, since forcing it takes about 150,000 samples.

Coverage exclusions
-------------------

The exclusions in both sign-off configurations name points that no input
reaches, each with its reason: sine table indices 3 and 5 mod 8, which no
dechirp or twiddle phase produces; the BIST mismatch arms of the memory
wrappers, which only a faulty macro takes; the BIST controller's arm for
unused state codes; and the merger's second buffer slot, which never fills.

A probe outside the bench found that at most 255 status requests wait for a
full queue. The interface specification now says so.
