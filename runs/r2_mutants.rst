.. ===========================================================================
.. r2_mutants.rst : mutant run of the testbench
.. ===========================================================================

=================
R2 Mutant run
=================

The mutant check (``--only mutants``) ran at commit c6a9668 with the
tool's own draw. It misses the all-module bar by one mutant.

::

   OPEN  mutants      1 of 2 items passed, 311 s
         fail all: 83.333 % (at least 85), 25 of 30 caught
         (3 others proved equivalent, 1 set aside)

.. table:: Mutant figures

   ==============  ========  ===
   Draw            Caught    Bar
   ==============  ========  ===
   All modules     25 of 30  26
   Control logic   19 of 20  14
   ==============  ========  ===

Each of the five survivors was replayed with the tool's mutant binaries and
traced inside the design with a probe outside the repository. None can be
shown at the ports, for the reasons below, so no better test was found.

* Mutants 3 and 102 change the order terms of parking-buffer entry 7. The
  buffer always fills its lowest free entry, and parked plus in-flight
  streams never exceed seven, so entry 7 is never occupied. The eighth entry
  is therefore spare capacity, which is noted as a weakness of the sizing.
* Mutant 5 removes the reset of the level-1 moving flag. The flag loads from
  the level-0 flag, which is reset, and clears on the second edge of any
  legal ``rst_n``. The 128-cycle heap clear also overrides every operation
  write.
* Mutant 20 holds the level-5 read enable at 1. The extra reads change the
  read data only in cycles whose data no register takes.
* Mutant 22 inverts the level-6 write clock. Each write lands half a cycle
  early with the same address and data, which only a path read on the same
  edge could see, and the last-write bypass already supplies that word.
* Mutant 23 inverts the first stage of the toggle synchronizer. Both compared
  samples are inverted, so every edge of the toggle is still seen.

The check stays open in the pending list with these reasons.
