.. ===========================================================================
.. r11_release.rst : run R11, release 1.2 built from an empty folder
.. ===========================================================================

===========================================
R11 Release 1.2 from an Empty Build Folder
===========================================

Release 1.1 (run R10) could not be rebuilt from its checkout. ``make
signoff`` in a clean clone of its commit 9dd9ec1, build folder empty, ran
for 117 minutes and stopped in the ECO stage with ``Signal 11 received``:
no GDS and no verdict. Its synthesis gave 58,571 cells and its placement
+22.42 ps, as R9's, but its tree and global-route logs ended at +10.51 and
+5.97 ps of setup and -23.60 and -24.07 ps of hold, against R9's +3.99 and
+19.37, -50.70 and -28.10 ps; detailed routing took eight passes where R9
took seven, and the ECO round started from -0.9 ps of setup and -26.4 ps
of hold at FF, against R9's +10.1 and -14.5 ps. R10's build folder had
been a copy of R9's, so its layout was one that the committed flow did not
make again. This record finds where builds part, fixes the cause and the
crash, and builds release 1.2 from an empty folder.

Where builds part
=================

Two clean clones of 9dd9ec1 (trial builds T1 and T2) were built side by
side from empty folders at the pinned thread counts of flow/settings.mk.
Their synthesis netlists differed from each other and from R9's, with
their lines sorted as well (sha1 e3c2ada47643, 836f58cd347c and R9's
20bf5c41d297), though the cell counts by type (stat.rpt) were equal. Every
stage after synthesis therefore started from another netlist.

Further syntheses narrowed the cause:

* With ``read_slang --threads 1`` two runs still differed, and with
  address-space randomization off (``setarch -R``) as well.
* Synthesis was stopped after each group of passes and the design written
  as RTLIL. Two runs were equal byte for byte after reading and after the
  generic passes, and differed from ``splitnets`` on: the same content
  (equal with the lines sorted) in another order. The wires that splitnets
  makes are kept in a map ordered by their addresses. Every pass after it,
  flop mapping and ABC among them, follows the design's order, so ABC
  then mapped different logic.
* With Yosys's ``sort`` after splitnets, after flop mapping and after ABC,
  two runs were equal at every stop and wrote equal netlists.

The flow now sorts there (flow/synth.tcl, commit 3c464de). Every tool of
the flow also runs with address-space randomization off (``setarch -R`` in
the Makefile), so that a container ordered by address repeats from run to
run as far as the tool's threads let it; no OpenROAD stage was shown to
need it, since no build without it was compared after synthesis was fixed.

The first stage where the builds parted was therefore synthesis, and the
cause an order that depends on memory addresses. No step's thread count
was found unpinned, and no stage read an input that its hashes do not
cover.

The crash
=========

The ECO stage's leftover-hold pass (``mend_hold``) asked
``find_timing_paths`` for the hold endpoints, then for each endpoint asked
``find_timing_paths`` again for its setup slack. Each call frees the path
ends of the call before, so the second endpoint was read from freed
memory. The same loop on R9's placed database, with no cell inserted,
stopped with signal 11 at the second endpoint. R10 never reached the loop,
since its round left no hold endpoint under 5 ps. The pass also compared
path slacks in seconds with a room in ps, so it would have left every
endpoint alone.

The pass now reads out every endpoint's name and slack before it looks up
any setup slack, and takes the slacks to ps (commit 3c464de). On R9's
placed database it inserted 120 delay cells in two passes without a
crash. In R11 the pass ran and found no endpoint under 5 ps.
