.. ===========================================================================
.. r6_first_pass_trial.rst : trial of scan, clock tree and routing stages
.. ===========================================================================

=====================================
R6 Trial of the first full pass
=====================================

The flow of commit 1dcf31b was run from synthesis through scan stitching,
the clock trees, repair at SS and FF and global routing, and into detailed
routing, on the RTL of commit 19ed1fe (rebalanced event pipeline and single
macro wrappers). The run was stopped in detailed routing once sign-off
checks on the globally routed database had shown the two faults below. Its
figures decided the changes of commit 4a292fb, which the routed run R7
carries.

Results
=======

The table gives the figures at each stage, from OpenROAD's estimates (the
tree stage on placement parasitics, the route stage on global-route
parasitics), with the same corners and margins as sign-off.

.. table:: Trial stage figures

   ==============================  ==========  ==========  ============
   Figure                          Stitch      Tree        Global route
   ==============================  ==========  ==========  ============
   Setup WNS at SS (ps)            +12.2       +16.8       +20.9
   Setup TNS (ps)                  0           0           0
   Hold WNS at FF (ps)             (ideal)     -10.2       +4.0
   Cells                           55,808      61,555      61,650
   Routing overflow                                        0 (28.4%)
   ==============================  ==========  ==========  ============

The clock tree held every clock gate's subtree within about 40 ps of the
others by mean arrival at SS (330 to 374 ps). The spread inside the deepest
gated groups reached 125 ps, and the register files' read clocks, hung on the
nearest leaf of their gated tree, arrive last (399 ps).

Hold repair
===========

Hold repair added 5,766 cells. Of these, 3,713 lay on scan inputs: chains
stitched by location cross a leaf of the tree at almost every flop, and the
skew between leaves at FF exceeds the 25 ps of a QN-to-SI path. A trial of the
tree stage that regroups every chain by clock leaf after the tree, keeping
its flops and their overall order, left 2,221 failing endpoints before repair
instead of 4,680, and 3,800 repair cells instead of 5,766. That regrouping is
in the flow since commit 4a292fb.

Sign-off on the globally routed database
========================================

``signoff run --only`` on this database found:

- sdc failed on the scan ports in the functional mode, which no port budget
  of the limits covers. The configuration now gives them the SDC's budget.
- crossings and structure failed on unlisted crossings and on
  ``desc_data[103:102]``. The crossing schemes and the constant bits are now
  listed with their reasons, and both checks pass.
- size and equiv passed (49,437 cells counted against 100,000; the final
  netlist equals the synthesized one with ``scan_en`` at 0).
- gatesim could not build: the synthesized netlist carried every bus port as
  escaped single bits, because synthesis split the ports. Synthesis now keeps
  bus ports.
- rtl reported 3,495 of 9,744 registers with next states unlike the RTL, with
  121 netlist registers without a partner. It stays failing in R7 (see there).
