The kit's recommended rules on the top's GDS
============================================

The recommended-rules check (``tests/recommended_rules/run.sh``) runs the
four tables of the kit's main deck that hold its six recommended rules
(topmetal2: TM2.bR; pad: Pad.fR; mim: MIM.gR; npnsubstratetie: the three
npn emitter counts) on the top's GDS, which holds the four partitions'
layouts. It runs a copy of the kit's deck, made outside the repository,
whose only change makes TM2.bR's separation check transparent. KLayout
0.30.8 otherwise shields that check with the edges that TopMetal2 shares
with its own part wider than 5 um, and finds nothing. It exits 1 on any
marker, when one of the six rules did not run, when the deck did not reach
its end, and when the copy lacks its change. CI and ``make signoff`` run it
with its failing case (``tests/recommended_rules/fault.sh``).

The kit's deck without the change
---------------------------------

On ``tests/recommended_rules/bad_straps.py``'s GDS, two TopMetal2 lines
16 um wide and 200 um long, 4 um apart, the kit's ``run_drc.py`` with the
four tables and the recommended rules on reported 0 markers in deep and in
flat mode, with TM2.bR in its log as executed. In a KLayout script on the
same GDS, the kit's expression gave 0 edge pairs and the same expression
with ``transparent`` gave 2.

Release 3.1.1's layout
----------------------

The top's GDS of a rebuild of commit ``2db3452`` (md5 ``d86d5b4add74``, the
same as release 3.1.1's), with TopMetal2 straps 16 um wide at a pair pitch
of 40 um::

    recommended rules: TM2.bR: 232 markers, the first at edge-pair: (2950,1172;0,1172)/(0,1168;2950,1168); ...
    recommended rules: 6 recommended rules run, 232 markers in 1 rules
    exit 1

The 232 edge pairs are two, one from each side, at each of 116 gaps of
4 um, from y = 28 to 32 um up to y = 2328 to 2332 um, each across the whole
die width.

The failing case
----------------

``tests/recommended_rules/fault.sh`` on the two-line GDS::

    recommended rules: TM2.bR: 2 markers, the first at edge-pair: (0,16;200,16)/(200,20;0,20); ...
    recommended rules: 6 recommended rules run, 2 markers in 1 rules
    recommended rules fault: the check fails on the bad straps with TM2.bR's two markers, as it should

Two lines 15 um wide and 5 um apart gave 0 markers and exit 0.

Straps 13 um wide
-----------------

The top's GDS of commit ``5c307a2`` (straps 13 um wide, 7 um apart; md5
``c26657f1bec8``)::

    recommended rules: 6 recommended rules run, 0 markers in 0 rules
    exit 0

The grid stage drew 117 of 117 TopMetal2 straps, and every partition pin
piece lies under a strap of its net (754 a rail and partition).

Wide-line space rules of Metal1 to Metal5
-----------------------------------------

The kit writes M1.e, M1.f, Mn.e and Mn.f as it writes TM2.bR, a separation
from the metal to its own wide part. ``tests/recommended_rules/shielding.sh``
runs the kit's ``run_drc.py``, unchanged, on two GDS files that break
TM2.bR and M2.e::

    shielding: the kit's topmetal2 table on bad_straps: TM2.bR ran, 0 markers
    shielding: the kit's metaln table on bad_metal2: M2.e ran, 0 markers

``tests/recommended_rules/wide_space_probe.drc`` runs the ten rules of
Metal1 to Metal5 with the kit's values and the separation transparent. It
found the two M2.e markers on ``bad_metal2`` and none of any rule on the
partition's GDS (91 s) or on the top's GDS of commit ``5c307a2`` (84 s at two
threads), which holds the partitions. CI does not run it.
