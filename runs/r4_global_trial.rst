.. ===========================================================================
.. r4_global_trial.rst : first timing-driven global placement
.. ===========================================================================

===============================
R4 First global placement
===============================

Before the heap was complete in the repository, a timing-driven global
placement was run on an early netlist of the flow's first synthesis (the
RTL of the working tree at that time, uncommitted) to learn whether the RTL
needed timing work before the flow was finished. It used the checkpoint
after taps, no power grid and no repair.

::

   [INFO GPL-1014] Final placement area: 8549.33 (-2.90%)
   worst endpoint   u_heap.u_gate.park_closed_q_reg/D    +10.15 (MET)
   next             u_heap.g_level[5].u_step.child_select_q_reg/D   +25.22

Every endpoint met 943 ps. The worst paths were the heap's pop gate on the
parking buffer and the level-5 register file into the compare of the level
below, which are the paths that the heap's micro-architecture aims at. The
clock crossings kept over 300 ps of margin inside their 943 ps bound.

Decision: no RTL change for timing before the first full flow. The figures
rest on an uncommitted netlist and ideal clocks, so they only guided the
next step. R5 gives the figures of the committed design.
