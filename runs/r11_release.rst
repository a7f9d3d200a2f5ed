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
  address-space randomization off (``setarch -R``) as well. One more
  synthesis of 9dd9ec1 gave 58,571 cells again and yet another netlist.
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
cause an order that depends on memory addresses. Reading the stage scripts
found every OpenROAD step at the thread count that flow/settings.mk pins
(THREADS, ROUTE_THREADS, ECO_THREADS), and the only inputs that a stage
reads from the build folder are the stage databases before it, which its
hashes cover, and the routing stage's guide file, which the ECO stage
hashes and which is written with the database that detailed routing
hashes.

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

Two builds from empty folders
=============================

R11 and R11b are clean clones of commit 3c464de, built side by side on one
machine from empty build folders at the pinned thread counts. Both wrote
the netlist c80fd354d7a0 (58,986 cells, 58,993 with the macros), and every
stage database from scan replacement through global routing was equal
byte for byte between them; their fingerprints (flow/fingerprints.sh:
cells, nets, area, wire length and vias, and the sha1 of each DEF section
with its lines sorted) are equal line for line. Detailed routing of R11b
waited until R11's ECO stage had routed, so that no two routers ran at
once; its first three passes left the same violation counts as R11's
(22,276, 3,234, 2,479), and in its fourth pass the kernel's out-of-memory
killer stopped it (26.6 GB) while R11's sign-off ran beside it. The two
builds are therefore compared through global routing only.

R11's fingerprints, from build/fingerprints.txt (hashes shortened to 12
characters, slacks from each stage's log)::

   stage         cells    nets     area um2   wire um    vias     components    nets hash     slack
   synth        58,986                                             netlist c80fd354d7a0
   scan         69,284   70,370   8,814.164        0          0   1acfa27ae551  b2e7bbf076c1
   floorplan    69,284   70,370   8,814.164        0          0   1acfa27ae551  b2e7bbf076c1
   macros       69,284   70,370   8,814.164        0          0   60348f6ead79  b2e7bbf076c1
   pins         69,284   70,370   8,814.164        0          0   60348f6ead79  b2e7bbf076c1
   taps         73,108   70,370   8,925.672        0          0   e504cadc3172  b2e7bbf076c1
   pdn          73,108   70,372   8,925.672        0          0   e504cadc3172  b2e7bbf076c1
   global       70,837   68,101   8,809.353        0          0   975f9fd85fd8  943c4a449c3a  max -17.77
   place        71,282   68,546   8,856.475        0          0   e1fa802b9f42  8a2db125dfd6  max +21.37
   stitch       61,355   58,619   8,424.134        0          0   bf179ee5fb72  16361cb80173  max +7.88
   cts          68,253   65,213   9,245.863        0          0   c269f2f397b2  46ff5b9bfdd3  max +20.94 min -1.62
   grt          68,965   65,925   9,339.161        0          0   a6d4c91bb554  43734a33dc90  max +11.21 min -24.81
   drt          68,965   65,925   9,339.161  581,276    720,230   a6d4c91bb554  b2f307552bcd
   eco          70,123   67,083   9,467.858  580,364    724,185   12adfe690b58  b7da2c3c92ff  round 1: max +16.5 min +19.7/+13.8/+9.3
   final       265,319   67,083   9,467.858  580,364    724,185   ec440742ad7d  b7da2c3c92ff

The fingerprint script fails on a build folder that lacks a stage's
database and on a database that does not read (both tried, on folders of
links to R11's databases).

R9's folder, fingerprinted the same way, differs from R11's from the
netlist on (R9: netlist f9a4e2be5f50, 58,564 cells without the macros; its
global routing 68,320 cells, its detailed routing 564,807 um of wire).

ECO round
=========

The ECO stage is as in R10 but for the leftover-hold pass. Round 0 read
the routed layout at setup -9.4 ps (2 endpoints), hold -28.6, -29.5 and
-33.3 ps at SS, TT and FF (37 endpoints at FF), no slew over Liberty's
limit, and the same hold in the shift mode. Repair found 45 slew
violations (37 buffers in 44 nets, with the 20% margin), 262 setup
endpoints under 70 ps (410 cells resized, 262 of them to a faster Vt, 95
buffers; setup at +23.3 ps when it stopped), 1,038 hold endpoints (hold
at +15.0 ps), and 20 setup endpoints again (26 resized). The leftover-hold
pass found no endpoint under 5 ps. 3,086 nets took new guides and 63,958
kept theirs; detailed routing took eight passes (22,605, 3,253, 2,242, 90,
11, 7, 7, then 0 violations); the stage took 4,595 s. The extracted round
read::

   round   setup ss   hold ss   hold tt   hold ff   slew ss/tt/ff   markers
   0           -9.4     -28.6     -29.5     -33.3     0 /  0 /  0         0
   1          +16.5     +19.7     +13.8      +9.3     0 /  0 /  0         0

The round added 1,158 cells: 1,026 hold cells (3,707 to 4,733, all but 28
of them HB4xp67; OpenROAD's ``RSZ-0032`` line names 7), 95 setup buffers
and 37 slew buffers. The margins and passes were not changed for this
layout: setup, hold and slew close with those set on R9's, and no
endpoint was left for the delay-cell pass.

Sign-off
========

In the same clone, ``make signoff SIGNOFF_JOBS=8`` at commit b43259a (the
fingerprint script's fix; no stage input changed, and make ran no stage)
wrote the fingerprints, then ran the sign-off command in both modes at SS,
TT and FF::

   SIGNOFF PASS wicker_tge: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, record

The lock check was not applicable in that clone, which lay outside the
project's checkout; the release run below ran it.

.. table:: Sign-off figures, R10 against R11

   ==================================  ==========================  ==========================
   Figure                              R10                         R11
   ==================================  ==========================  ==========================
   Setup, func, SS / TT / FF           +18.2 / +158.5 / +202.4 ps  +16.5 / +172.6 / +222.9 ps
   Setup, shift, SS / TT / FF          +39.7 / +327.3 / +482.2 ps  +16.5 / +322.3 / +475.3 ps
   Hold, SS / TT / FF, both modes      +15.6 / +18.2 / +6.7 ps     +19.7 / +13.8 / +9.3 ps
   Port skew, clk, SS / TT / FF        27.7 / 19.1 / 14.1 ps       23.8 / 16.8 / 13.1 ps
   Clock-pin slew, worst (TT)          27.2 ps                     27.2 ps
   Data slew over 320 ps, SS/TT/FF     0 / 0 / 0 (worst 302 ps)    0 / 0 / 0 (worst 288 ps)
   IR drop, VDD / VSS                  2.52% / 1.66%               2.52% / 1.77%
   Power, workload at TT               65.9 mW                     66.1 mW
   Routing markers, DRC judged, LVS    0, 0 (52 of 260), pass      0, 0 (52 of 260), pass
   Synthesis cells                     58,564                      58,986
   Placed cells by sign-off            66,115                      66,292
   Hold cells (all / ring_clk)         5,063 / 1,331               4,733 / 1,321
   Cell area                           9,303.5 um2                 9,356.4 um2
   Stage spread (own check)            92.2 ps                     230.3 ps
   ==================================  ==========================  ==========================

The worst setup path at SS is ``u_ring.word_held[31]`` into
``u_crossing.data_words[63]`` (+16.5 ps, both modes); at TT and FF it is
``desc_ready`` into ``u_output.output_data[84]``. The worst hold path at
FF is ``u_heap.g_level[4].u_step.path_q[1]`` into the level-6 register
file's ``raddr_in[0]`` (+9.3 ps); at SS, the table macro's ``rd_out[60]``
into ``u_event.u_burst.shift_s5[4]`` (+19.7 ps). Insertion delay of
``clk`` is 244 to 497 ps at SS and 139 to 305 ps at FF, of ``ring_clk``
147 to 182 ps at SS and 87 to 113 ps at FF.

Own checks: scan shift through all 16 chains and the four-state
simulation pass, as do register fanout (16), SLVT (15.2%), outline (3:2),
the through bus (exactly 2 stages) and pop to reinsertion (12 cycles). Two
fail:

* Stage balance, 230.3 ps against 95 ps: s4 +58.5 ps (crossing command
  into a table macro's address) to s11 +288.8 ps
  (``u_event.u_gap.use_rounded_s10`` into ``low_time_s11[19]``). Stages
  10, 11 and 12 read +206.1, +288.8 and +171.0 ps, against +90.2, +147.9
  and +87.7 ps in R10; the other logic stages lie between +58.5 and +123.1
  ps. At s11 both the logic and the clock differ from R10: the worst path
  has 8 cells and 2 buffers where R10's (the same startpoint) had 14 cells,
  80 ps less data path, and its launch clock is 34 ps after the capture's
  where R10's was 88 ps after, since a leaf-group delay buffer had delayed
  R10's launch group. The round's setup repair only raises low stages, so
  it can't close a spread that a fast stage makes. No attempt has run on
  this netlist yet.
* Ring hold cells, 1,321 against 1,100 (the open row of three attempts).

The broken-input runs of the own checks passed all 21 cases (14 layout, 5
scan shift, 2 four-state). The stage table (doc/stage_slack.rst) and the
pictures come from this layout.

Release run
===========

Records commit 24c89fc carries runs/signoff.csv from the run above and the
pending list with the stage-spread row. In the same clone at that commit
``make all`` ran no stage, and the sign-off command with ``--release``
gave::

   signoff run signoff/wicker_tge.toml --release -j 8 --out build/signoff_release/wicker_tge
   SIGNOFF PASS wicker_tge: 30 passed; not applicable: frozen, antenna,
   rebuilt, levels

Its lock check passed, and its record check compared its figures with
runs/signoff.csv and passed (16 of 16). R11 is the candidate for release
1.2 (tag v1.2-rc1); release 1.2 waits for the stage spread.

Not run
=======

* The comparison of the two builds after global routing: R11b's detailed
  routing was stopped for memory in its fourth pass, and was not run
  again.
* No attempt on the stage spread: it needs a change at the tree or in the
  ECO round and then a build from an empty folder, about four hours.
* The flow was not run with address-space randomization on after the
  synthesis fix, so whether any OpenROAD stage needs it off is not known.
* The DRC deck ran on 52 of the 260 windows that sign-off draws.
