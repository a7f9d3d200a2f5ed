.. ===========================================================================
.. r1_bench.rst : first passing testbench run
.. ===========================================================================

=========================
R1 Testbench on the RTL
=========================

The sign-off bench check was run on the full RTL with the ten runs of the
top-level testbench (``signoff run signoff/wicker_tge.toml --only
lock,design,bench``), first at commit a88f907 and again at c6a9668 in the CI
script. Both gave the same result.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        14 of 14 items passed, 126 s
   figures: bench_mdesc_per_s=530.2

The workload run counts the descriptors of a 20,000-cycle window with
``desc_ready`` held high and 256 active streams, and gives 530.2 million per
second at 943 ps, against the 530.0 required. The ten runs take 5.1 to 6.2 s
of Verilator time together (``rtl_simulation_s``), well under the 40 s that
gate-level simulation and mutants allow.

Every run compares each descriptor with the reference model and checks
``pbus_out`` against ``pbus_in`` two cycles earlier in every cycle. The
review findings DR-1 to DR-8 and DR-13 and the cases RC-1 to RC-4 are covered
as the Wicker-TGE Design Review lists.

Not run here: gate-level simulation (no final netlist yet) and coverage,
which joins CI at RTL freeze.
