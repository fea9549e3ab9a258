Release 1.0
===========

Release 1.0 is commit ``07d2c0e``. Its release run cloned that commit into a
fresh folder beside the locked limits, linked an empty ``build/`` and ran,
with an empty ``HOME`` and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and
``PYTHON_EXE`` set, these four commands one after another on 15 cores:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Wall time
   * - ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``: synthesis and
       layout of both levels to GDS, then the whole sign-off of the
       partition and of the top with the release bars
     - SIGNOFF PASS gifhorn_partition (30 passed), SIGNOFF PASS gifhorn
       (31 passed)
     - 2,002 s
   * - ``make views views-check``
     - views of both levels, read-back PASS at both
     - 607 s
   * - ``make power-exercise-off unit-counts ir-pictures flat-timing``
     - passes
     - 447 s
   * - ``bash tests/ci.sh``, the README's test command, on the same build
     - 27 passed, 0 failed
     - 904 s

Verdicts::

   SIGNOFF PASS gifhorn_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gifhorn: 31 passed; not applicable: frozen, rebuilt, faults
   views-check gifhorn_partition: PASS
   views-check gifhorn: PASS
   ci: 27 passed, 0 failed

With ``--release`` nothing may stand open (``signoff/pending`` lists
nothing), only the main bench counts for coverage and mutants, and the kit's
extra DRC rules are left out for a design of over 10,000 cells. The lock
check compared both limits files with the locked ones. The record check
found every main figure equal to ``runs/signoff.csv``, which the first
release run of ``9684c99`` had written with ``--record`` on the same
layouts. The layout flow runs at a fixed four threads, so the layouts of
both runs are the same.

The figures of the two sign-off runs are in the records "Whole sign-off of
the partition" and "Whole sign-off of the top". The views read-back is in
"Hand-off views and their read-back", flat timing in "Flat timing across
both levels", and the power and IR maps in "Power and IR drop under the
virus". Those records were written from the first release run of
``9684c99`` and checked against this one. The figures that both runs print
are equal.

Commits after ``07d2c0e`` change only records and documents.

What the release run did not do
-------------------------------

- The CI steps ran on the release run's build and not on a clean checkout.
  A separate clean-checkout run of ``07d2c0e`` (``.ci/run`` in a fresh
  clone, empty ``HOME``) gave ``ci: 27 passed, 0 failed`` in 1,817 s, the
  figure that the README gives.
- The kit's density rules and its extra DRC rules were not run. Metal fill
  and density are left to the chip (integration notes).
- Dynamic IR drop and current density were not checked.
