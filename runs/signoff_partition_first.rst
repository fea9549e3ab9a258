First whole sign-off run of the partition
=========================================

``signoff run signoff/gifhorn_partition.toml -j 4`` on the routed partition of
commit 541d959. We stopped it after about ten minutes, once its first failure
was clear and its DRC had started, because the fix changes the layout that
the run reads. The run is to be repeated.

What it showed
--------------

Gate-level simulation could not read the final netlist::

   error run: yosys exited with 1: .../layout/final.v:31598: ERROR: Cannot add
   cell `\_23333__tree_0_0' because a signal with the same name was already
   created at .../layout/final.v:22516.7-22516.23!

The placement stage builds buffer trees for ``scan_en`` and the widest reset
net by script, and it gave each tree buffer and its output net the same
name. A DEF allows that, but a Verilog netlist keeps cells and nets in one
name space. The branch nets now take the name of the buffer with ``_out``
(commit 41f01b6).

Before it stopped, the grid (7 items) and routing (6 items) groups had passed.

After the fix
-------------

Both levels were rebuilt to GDS from a clean copy of the fix. The placement,
macros, grid, routing, antenna, slack, clocks, electrical, sdc, constrained
and exceptions groups of sign-off pass at both levels (setup +0.401 ns and
hold +0.087 ns in the partition, as before), and so do the equivalence proofs
and both scan shifts.

Gate-level simulation alone (``--only gatesim``) then read both netlists,
but 24 runs from random start states failed, each on one of two checks of
the testbench in the first cycle::

   ERROR at cycle 0 (3944): s_axis_tready is not low while rst_n is low
   ERROR at cycle 0 (3944): m_axis_tvalid is not low while rst_n is low

The testbench pulls both resets low at time 0, and from a random start state
the netlist has not seen that edge when the bench first looks, in cycle 0. The
specification asks only that no port accepts a transfer while in reset, and
sign-off asks that no output be judged before reset has acted. The testbench
should therefore start these two checks one cycle into the reset. That change
is open. No other check failed in the gate-level runs.
