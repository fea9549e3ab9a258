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

Release 2.0
-----------

Release 2.0 takes release 1.1's RTL with the channel enable as it stands in
main, and the bench the ECO brought with it. We made that bench check the
channel enable as the interface specification states it. The channels case
now ends with two status requests inside a flood of disabled beats, and the
model's words (40 and 64) are scored exactly. The saturating flood after it is
checked word for word (65,535, 64 and 100), and a model test gives the same
words. A new gaps case disables one channel at each of SF5 to SF9 in the
middle of a tone window and must still report (run ``preamble_all``). The
channels case also sends runs of five samples of a stalled partition's channel
ahead of disabled beats of that partition, so that a disabled beat meets a low
``sample_ready``. The mbist run checks the status report's 7 cycles from its
request to ``m_axis``, and the SF9 release sweep has nine gaps instead of three.
In the extra bench, ``+test=config +check=config`` holds the register writes at
the partitions' ports to the SF_ENABLE, THRESHOLD and CONTROL writes that the
bench sent. It runs in the partition's configuration only, because the top's
mutants are flat and keep no partition ports. With ``+config_expect=leak`` as a
bad input it fails.

All runs are ``--only coverage,mutants`` on four cores. "Before" is commit
``e3e88d7`` (output folders ``build/signoff/top.base`` and
``partition.base``), "after" is the bench of commit ``d276d1c`` (folders
``top.mutants`` and ``partition.mutants``). The main bench alone was run on
copies of both configurations without their ``[[extra_bench]]`` entry
(``build/release_count/*.toml``, folders ``top.release_count`` and
``partition.release_count``), since ``--release`` does not combine with
``--only``.

.. list-table::
   :header-rows: 1

   * - Check
     - Before, both benches
     - After, both benches
     - After, main bench alone
     - Bar
   * - Mutants, partition, all
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
     - 27 of 30 (90%)
     - 85%
   * - Mutants, partition, control
     - 18 of 20 (90%)
     - 18 of 20 (90%)
     - 17 of 20 (85%)
     - 70%
   * - Mutants, top, all
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 85%
   * - Mutants, top, control
     - 19 of 20 (95%)
     - 19 of 20 (95%)
     - 17 of 20 (85%)
     - 70%
   * - Coverage, partition (lines / branches)
     - 100% / 100%
     - 100% / 100%
     - 99.5% / 99.5%
     - 90% / 90%
   * - Coverage, top (lines / branches)
     - 100% / 99.8%
     - 100% / 99.8%
     - 99.5% / 99.4%
     - 90% / 90%

The draw did not move, and the survivors are those of release 1.0: at the
partition the CONTROL address compare with bit 4 stuck at 0 (5), a tracker's
``clear`` for the window flag (29), and ``buffer_valid_q`` and
``operand_valid_q`` without reset (93, 104), and at the top a BIST drain count
bit (3) and a tracker's ``clear`` for the hold-off (108). The main bench alone
also leaves the reset synchronizer's second flop (partition 13), the
sequencer's BUTTERFLY read of port B (partition 108), a sequencer read
constant (top 102) and the CONTROL write condition (top 107), which change
only idle memory reads or power and which the extra bench's access and busy
checks catch. The top's one uncovered branch is the merger's saturation of
waiting status requests at 255 (``gifhorn_report_merger.sv`` line 90), which
no run reaches. The main bench alone also leaves the BIST mismatch branches
of the ring, bank and queue memory wrappers, which only the extra bench's
stuck bits reach.

The draw holds two mutants of the channel enable logic, a lost reset of the
decoder's channel select (16, proved equivalent) and its address compare stuck
at 1 (98, caught). Three kinds of mutant that earlier draws left or that the release 2.0
bench aims at are all caught by the main bench: the ring writer's pending count (4 by the workload
run, 104 by ``preamble_sf5``), the BIST settle count (92 by mbist) and the
report queue's clear (94 and 106 by mbist).

To see the rest of the new logic we also ran 16 mutants of our own, changed
copies of the decoder, steering and merger built with the bench in the
simulator, not through sign-off. With the bench of ``cd9b447`` the config run
caught 15: the channel address and select, the disable register's write,
value and bits, the disabled count's clear, hold, saturation, bits and mix-up
with the unserved count, the drop, and the status word's fields. A disabled
beat that waited for its partition's ``sample_ready`` survived, since every
disabled beat of the channels case came right after a sample had gone out and
the registered credit was still high. The runs of five samples in ``d276d1c``
catch it, and with that bench the config run catches all 16. The gaps case
alone also fails when disabled beats reach the partitions.

The twelve runs take 10.9 s of processor time on the RTL in sign-off's bench
check (``make check-top`` at ``f38ccfc``, which passes at both levels), the
longest being ``preamble_sf9`` at 315,419 cycles. The LANES = 1 run
(``tests/lanes1/run.sh``) passes with the same bench.

Not run: gatesim, other seeds of the draw and a whole ``--release`` run.

Release 3.0
-----------

Release 3.0's RTL carries the miss flag, and the bench is release 2.1's,
as locked. Sign-off's mutants and coverage ran on the RTL of ``ec9962e``
(the RTL has not changed since) with ``--only mutants,coverage`` at both
levels of the 150 MHz grade, since sign-off refuses ``--release`` beside
``--only``; the figures are held against the release bars by hand here and
by the whole release runs in ``runs/release.rst``.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Lines and branches (main bench alone)
     - Mutants (main bench alone)
     - Control mutants (main bench alone)
   * - ``gifhorn_partition_150mhz``
     - 100% and 100% (99.5% and 99.5%)
     - 28 of 30 (27 of 30)
     - 18 of 20 (17 of 20)
   * - ``gifhorn_150mhz``
     - 100% and 99.85% (99.5% and 99.4%)
     - 29 of 30 (29 of 30)
     - 20 of 20 (19 of 20)

The bars are 90% of lines and branches, 26 of 30 mutants and 14 of 20
control mutants. The survivors are those that release 2.0 lists (the
CONTROL address compare's bit 4, a tracker's ``clear`` stuck at 0, the
ring writer's ``buffer_valid_q`` and a lane's ``operand_valid_q`` without
reset in the partition, a BIST drain count bit at the top), and the one
uncovered branch is the merger's saturation at 255 waiting requests. The
draw's mutant 96, the flag written 1 by a clear, was proved equivalent.

The miss flag's 24 own mutants now run on copies of ``rtl/`` against the
locked bench at 6.667 ns (``make miss-flag-mutants``, 550 s): 21 are
caught (17 by ``preamble_all``, 3 by ``contexts``, 1 by ``toggles``) and
the 3 listed in ``tests/miss_flag_mutants/no_output_change.txt`` survive.
The runner failed, as it must, on the harmless reordered clear given as a
mutant (0 caught of 1) and on a listed name without its patch. The
LANES = 1 run passes at 7.889 and at 6.667 ns (``make lanes1``). Its
check that the bench ran at the period asked for was seen failing on a copy
of the runner whose plusarg was misspelled, so that the bench fell back to
7.889 ns: "lanes1: the bench did not report a 6667 ps clock at LANES = 1",
then FAIL.

Release 3.1
-----------

Release 3.1 changes the RTL for design review R68 to R70, and the clear
sweep's vectors follow the new rule (its ``late.hex``, and channel 10, whose
toggle window is the fourth qualifying one, so that the sweep still sees
both orders of clear and update). Sign-off's mutants and coverage ran in
the whole ``--record`` runs of the 150 MHz configurations on the RTL of
``0de1fb5``.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Lines and branches (main bench alone)
     - Mutants (main bench alone)
     - Control mutants (main bench alone)
   * - ``gifhorn_partition_150mhz``
     - 100% and 100%
     - 27 of 30 (26 of 30)
     - 18 of 20 (18 of 20)
   * - ``gifhorn_150mhz``
     - 100% and 99.85%
     - 27 of 30 (27 of 30)
     - 19 of 20 (18 of 20)

The partition's draw left one survivor that release 3.0's draw did not
have: the ring writer's ``running`` term of local channel 3 at SF5 stuck at
0, so that an SF disable during that channel's dechirp pass clears the
pending window of the running job and its release wraps the count. The
locked bench never disables SF5 while channel 3's job is in its dechirp
pass. The port cases now do it for every local channel at SF5 to SF9
(``stale_window_channels``), and the mutant, as a patch beside the new
rule's own, is caught there (channel 7 reports with window 5 where the rule
gives window 8). The other survivors are those that release 2.0 lists.

The new rule's ten own mutants and that one run against the port cases on
the RTL (``make port-cases-mutants``, 360 s): 11 of 11 caught.

The top's draw left three mutants of the new rule alive, each in one
partition: the tracker's mark cleared where a disable during the read-out
must set it (survivor 24), the sequencer's mark never set (34), and the
tracker's same-cycle clear read at the wrong code below SF9 (94, control).
After the release run they became patches of the whole RTL file, so every
partition and lane is mutated, which is stronger than the draw's single
instances (the port cases drive partitions 1 and 2). The first is caught
by ``stale_window_readout``, the second is ``sequencer_mark_never_set``,
which ``stale_window`` catches, and the third survived until a new case,
``stale_window_same_cycle_every_sf``, swept a disable across window 4's
application at every SF through the ports and compared each SF's boundary
with SF9's (11 cycles on the RTL and the netlists, 12 at SF5 to SF8 with the
mutant). The port cases then catch 13 of 13 (320 s), the RTL passes at both
periods, and the new case passes on the 3.1 netlists. The miss
flag's 24 own mutants ran on the RTL of ``a202143`` against the locked bench
at 6.667 ns (``make miss-flag-mutants``, 1,968 s): 21 caught and the 3 of
``no_output_change.txt`` survive, as in release 3.0. Before the clear
sweep's vectors followed the new rule, that run ended in FAIL, since the
bench's ``toggles`` run failed on the unmutated RTL.
