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

Release 1.0
-----------

Since the runs above, an extra bench (``tb/gifhorn_internal_checks.sv``
under ``[[extra_bench]]`` in both configurations) makes one data bit of a
ring, a bank and a queue memory stick in three BIST runs, checks that every
memory port is busy and every clock gate open in each cycle of the virus's
power window, and counts ring and bank accesses in the workload (design
review R19 and R20). Sign-off counts an extra bench for coverage and mutants
in a normal run, but not at a release, where only the main bench counts.
The mutant draw is the same in both. The figures below come from the whole
sign-off runs of the release and, for the main bench alone, from
``signoff run`` with ``--only coverage,mutants`` on a copy of each
configuration without its ``[[extra_bench]]`` entry, at commit ``cee2a7f``
(same RTL and bench as the release), whose figures the release run repeated.

.. list-table::
   :header-rows: 1

   * - Check
     - Main and extra bench
     - Main bench alone (the release's count)
     - Bar
   * - Mutants, partition, all
     - 28 of 30 (93.3%)
     - 27 of 30 (90%)
     - 85%
   * - Mutants, partition, control
     - 18 of 20 (90%)
     - 17 of 20 (85%)
     - 70%
   * - Mutants, top, all
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 85%
   * - Mutants, top, control
     - 19 of 20 (95%)
     - 17 of 20 (85%)
     - 70%
   * - Coverage, partition (lines / branches)
     - 100% / 100%
     - 99.5% / 99.5%
     - 90% / 90%
   * - Coverage, top (lines / branches)
     - 100% / 99.8%
     - 99.5% / 99.4%
     - 90% / 90%

With the main bench alone, the partition's survivors are the CONTROL
address compare with bit 4 stuck at 0 (5), the reset synchronizer's second
flop without reset (13), a tracker's ``clear`` stuck at 0 (29), the ring
writer's ``buffer_valid_q`` and a lane's ``operand_valid_q`` without reset
(93, 104), and the sequencer's BUTTERFLY case item stuck at 1 in the read of
memory port B (108). The extra bench catches 13 from some random starts and
108 through the power window's busy ports. At the top, the main bench leaves
a BIST drain count bit (3), a sequencer read constant (101), the CONTROL
write condition (106) and a tracker's ``clear`` (107); the extra bench
catches 101 and 106. The lines and branches that only the extra bench
reaches are the BIST compare branches of the ring and bank wrappers
(``gifhorn_ring_memory.sv`` lines 129 and 130, ``gifhorn_bank_memory.sv``
lines 142 and 143) and, at the top, also of the queue memory's wrapper
(lines 125 and 126). With both benches the top leaves one branch of 641
uncovered (99.8%). The main bench alone leaves four, among them the
``else`` at line 89 of the report merger. The design review gives each
remaining survivor with what keeps it from the ports.

Coverage exclusions
-------------------

The exclusions in both sign-off configurations name points that no input
reaches, each with its reason: sine table indices 3 and 5 mod 8, which no
dechirp or twiddle phase produces, and the BIST controller's arm for unused
state codes. The BIST mismatch arms of the memory wrappers were excluded
until the extra bench made a macro faulty, and the merger's second buffer
slot until it was removed (design review R18 and R19).

A probe outside the bench found that at most 255 status requests wait for a
full queue. The interface specification now says so.
