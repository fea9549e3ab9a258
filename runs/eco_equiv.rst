Equivalence of the release 2.1 ECO partition
============================================

The ECO partition of release 2.1 is the routed partition of release 2.0 in
which the ECO stage has wired spare cells into the miss flag logic and
renamed 20 spare flops as the flags (``g_lane[L].u_tracker.miss_q[i]``).
Its final netlist is proven equal to the patched RTL in the same two steps
as the released levels (record "Equivalence of the laid-out netlists with
the RTL"). The middle netlist is the patched partition synthesized whole,
which is never laid out. Synthesis keeps every register under its RTL name,
and the ECO stage gives the flags those names too, so the second step can
pair every register by name even though the ECO netlist does not come from
that synthesis.

``make eco-equiv`` runs both steps and ``make eco-equiv-fault`` runs the
failing case below. Both build what they read, from the patched sources to
the ECO's final stage.

.. list-table::
   :header-rows: 1

   * - Step
     - Golden
     - Candidate
     - Registers
   * - 1
     - patched RTL
     - patched synthesis (``make eco-synth``)
     - free, with the synthesis stages as a guide
   * - 2
     - patched synthesis
     - ECO final netlist (``make eco-partition``)
     - paired one to one by name

The set-up is that of the released partition. ``scan_out`` is taken off
the reference and off copies of both netlists, ``scan_en`` and
``test_mode`` are held at 0, the memories are compared at their pins and
``clk`` is the one clock. The check for glitches on clocks and resets is on
in the first step and off in the second. Each proof has 600 s of wall time
and as many threads as ``EQUIV_CPUS`` names cores. A proof passes only when
the checker says equivalent and its report shows every point compared, none
open or skipped, and in the second step every register of the synthesis
paired. An undecided point, a time-out, a refusal or a missing report fails
the target.

Results
-------

The figures come from ``make eco-equiv`` and ``make eco-equiv-fault`` with
``EQUIV_CPUS=0-3``, on the layout of the ECO stage's fourth mapping (record
"Release 2.1 miss flag ECO"), after ``make eco-sources eco-synth
eco-partition``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Points compared
     - Registers
     - Wall time
   * - patched RTL to patched synthesis
     - equivalent
     - 1,880
     - 3,637 on each side, free
     - 11.4 s
   * - patched synthesis to ECO netlist
     - equivalent
     - 12,779
     - 3,637 paired by name, none renamed or complemented
     - 1.6 s

In the second step the candidate has 70 registers without partner. These
are the unused spare flops, and the checker found that nothing reads them.
The ECO netlist's 29,815 fill cells were dropped and its 327 antenna diodes
were let off. On the third mapping's layout, on two cores, the same proofs
took 9.8 to 13.0 s and 1.0 to 1.4 s in three runs each.

The tracker's registers and the flags are proven in full, under the
held inputs above, with nothing cut or assumed inside the design. In the
first step the checker matches the patched RTL's registers with the
synthesized ones itself and the stages only guide its search, since it
believes nothing in them. In the second step each of the 20 flags and each
count, hold-off and last-bin register is paired with its namesake, and its
data, clock and reset inputs are proven equal. So the flags are shown to sit
on ``clk`` and the partition's reset, and the run registers on the context's
gated clock, as in the RTL. The flags' scan inputs, now stitched into the
chains, are not compared, since ``scan_en`` is held at 0. No cut at the qualify net was needed.

Failing case
------------

``make eco-equiv-fault`` copies the ECO netlist and changes the gate that
drives the complement of lane 0, context 0's flag input
(``eco_miss_0_0_miss_d_n``). The gate must be one of the spares that the
ECO stage lists in its mapping, so the fault always lies in the new logic.
Here it is ``spare_logic8_a21oi_1_1``, an ``sg13g2_a21oi_1`` that becomes
an ``sg13g2_o21ai_1``. The target passes only when the second step finds a
difference.

.. list-table::
   :header-rows: 1

   * - Changed gate
     - Result
     - Points that differ
     - First suspect
     - Wall time
   * - ``spare_logic8_a21oi_1_1``, flag input (``make eco-equiv-fault``)
     - not equivalent (exit 1)
     - 1, the data input of ``g_lane[0].u_tracker.miss_q[0]``
     - the changed gate
     - under 2 s
   * - ``spare_logic8_nand2_1_0``, the context's held term, made a nor2
       (run by hand with ``EQUIV_ECO_FAULT``, third mapping)
     - not equivalent (exit 1)
     - 13, the data inputs of the context's hold-off, both count bits, all
       nine last-bin bits and the flag
     - the changed gate
     - under 2 s

The checker's lines of these runs are kept with the other tool output of
the equivalence records.

The check of the reports was seen to fail on the failing case's report, on
the report of the direct proof below, on a copy of a passing report with
three points made open and two registers of the golden made unpaired, and on
a missing report. With a budget of 2 s, ``make eco-equiv`` stopped at the
first step as undecided.

Direct proof
------------

We also tried the patched RTL against the third mapping's ECO netlist in one step, by hand,
with registers free and the patched synthesis' stages as a guide. The ECO
netlist keeps release 2.0's net names, which the stages do not know, so
they could guide little. After 291 s on two cores (budget 300 s) 373 points
were still open, among them the tracker's hold-off registers and the
arbiter's drop counter. The one-step proof of release 2.0 ended the same
way, so we kept the two steps.

What is not checked
-------------------

* Scan shift and capture, and the scan outputs. The proof holds
  ``scan_en`` and ``test_mode`` at 0. The scan shift on the ECO netlists
  checks the chains with the flags in them (design review R45).
* Glitches on clocks and resets in the second step, and timing.
* Start states. The first step lets the RTL start in whatever state
  serves, as in release 2.0. It shows that every start of the netlist acts
  as some start of the RTL, which need not be one that reset reaches. The
  reset itself is an input of the proof like any other.
* The first step was not shown failing on a patched RTL with a fault. Its
  method is unchanged from the released proofs, where a changed gate in the
  synthesized netlist was found.
* The unused spare logic cells drive nothing, so the proof does not look at
  them. The unused spare flops are only shown to be unread.
