# Wicker-TGE

Wicker-TGE is the bursty microflow traffic model engine for one 400G port of a
load-tester ASIC. Every other core cycle it pops the stream with the earliest
departure from a pipelined heap of 256 streams, emits a 104-bit descriptor on a
valid/ready port and computes that stream's next event from three Tausworthe
generators and three inverse-CDF tables. The chip's 544-bit packet-data bus
passes through it west to east in exactly two flop stages. It is one flat
ASAP7 hard macro, `wicker_tge`, closed at 943 ps (SS, 0.63 V, 100 C), with
seven SRAM macros and a configuration ring on its own clock.

![Final layout of run R16, cells coloured by unit](runs/layout_final.png)

The routed layout from its GDS is in [runs/layout_routed.png](runs/layout_routed.png).

## Targets and results

The table gives every target of the Wicker-TGE statement of work against the
latest measured figure and the run that made it. Run numbers refer to the
table in [runs/runs.rst](runs/runs.rst).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput, sustained | 530.0 M descriptors/s | 530.2 (bench run `workload`) | R16 |
| Through-bus latency | exactly 2 cycles | 2 for all 544 bits, traced in the final netlist | R16 |
| Pop to reinsertion | at most 15 cycles | 12, register depth in the final netlist | R16 |
| Setup, func, SS/TT/FF | no violation at 943 ps | +26.9 / +172.1 / +224.3 ps WNS | R16 |
| Hold, SS/TT/FF | no violation | +30.9 / +22.0 / +8.5 ps WNS, both modes | R16 |
| ring_rst_n to the clk side | one clk period (Wicker-TGE Specification, 8.3) | +875.1 / +893.0 / +902.9 ps of recovery slack at SS/TT/FF against 943 ps, both modes | R16 |
| Shift mode, 100 MHz | no violation | setup +29.8 / +296.9 / +425.0 ps at SS/TT/FF, hold as in func | R16 |
| Port skew | within 5% of the period (47.2 ps) | 27.2 / 20.4 / 16.9 ps at SS/TT/FF, no port register over | R16 |
| Clock-pin slew | 60 ps | 27.0 ps worst (TT), met at every corner | R16 |
| Data slew | Liberty's 320 ps | 0 pins over at SS, TT and FF in both modes; worst 276.3 ps (SS) | R16 |
| Cells | about 50,000 placed | 66,390 placed cells by sign-off (66,056 without ties, 5,166 of them hold cells), 7 macros, and 51,001 logic cells | R16 |
| SLVT share | at most 32% | 15.6% (10,323 of 66,056 cells) | R16 |
| Register fanout | at most 24 loads | 18 at most, 0 registers over | R16 |
| Event-pipeline stage balance | within 95 ps | 88.4 ps (s13 +26.9 ps to s2 +115.3 ps) | R16 |
| Outline | 3:2, long side east-west, 54% | core 184.68 x 123.12 um, die 191.16 x 127.44 um (24,361 um2), both 3:2 | R16 |
| Signal layers | M1 to M7 | M2 to M7 routed, M8 and M9 power only | R16 |
| Static IR drop | 3% per rail | VDD 2.51% (17.6 mV), VSS 1.67% (11.7 mV), at 66.0 mW | R16 |
| Routing, DRC, LVS | no rule broken | 0 routing markers, 0 DRC markers judged (52 of 260 windows), LVS passes | R16 |
| RTL against netlist | every register | every register and macro input proved | R16 |
| Coverage | 90% of lines and branches | 100% | R16, CI |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | R16, CI |
| Planted faults | each caught | 14 of 14 caught by their bench runs | R16 |
| Ring hold cells (plan, DR-9) | about 1,000 | **1,328 on ring_clk paths, own check limit 1,100 (missed by three attempts)** | R16 |
| Build from an empty folder | `make` rebuilds every result | R15 built every stage from an empty folder; R16 keeps R15's stages to detailed routing by their content hashes and ran the rest. R13 and R11, two builds of one commit from empty folders, wrote equal databases through the ECO stage | R16, R15, R13 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS from `make signoff` (29 checks passed) and with `--release` (30 checks passed, the record check 16 of 16) | R16 |

## Status

Run R16 (runs/r16_release.rst) is release 1.2.1, signed off with SIGNOFF
PASS by `make signoff` in a clean clone at commit c52f721 and by the
sign-off command with `--release` at commit 16e8434. Its stages from
synthesis to detailed routing are those of run R15, built by `make` from an
empty folder at commit bd96ce3 and kept by their content hashes in a copy
of R15's build folder; the ECO and slew stages ran at commit 0447484 and
the recovery, finishing, stream and view stages at commit bd85501, whose
flow is the one committed now. R15 itself gave SIGNOFF OPEN for one pin
over the data slew limit; R16's ECO places its slew buffers by the macros'
halos and a slew stage after the ECO buffers the pins still near the limit,
so that sign-off finds no pin over it (worst 276.3 ps at SS). R16 and R15
mend three faults of release 1.2:

* A ring access taken in the last stopped cycle before a pending start met
  the first pop on the state macro, so that a descriptor could carry the
  accessed stream's time and sequence number. A performed access now holds
  the engine stopped until it has completed, and a state write marks the
  queue stale before the start goes on (Interface Specification, sections
  4.3 and 4.5). The bench run `start_stop_access` also runs
  `access_resume`, which sweeps the access over the stop's completion and
  fails on release 1.2's RTL.
* The assertion of `ring_rst_n` is bounded at one `clk` period to every
  `clk` endpoint in both modes, where it had 10 ns, so that the word
  strobe closes before `clk` can take a word that the ring side's
  assertion may have torn (Wicker-TGE Specification, section 8.3).
* The read-back crossing's written reason, in the SDC files and the
  sign-off configurations, now gives the protection that also holds for
  STATUS_READ.

The documents were corrected where they were false or left a case open
(Interface Specification 4.2 to 5.2 and 7.2 to 7.3, Wicker-TGE
Specification 7.3, 8.2, 8.3, 9 and 10.4, Integration Notes 7).

The flow was mended on the way, since the new netlist met cases that
release 1.2's did not: the ECO stage buffers the pins that stay near the
slew limit on the extracted RC, which `repair_design` passes on its own
wire estimate, and places those buffers off the macros' halos; a slew
stage after the ECO does the same once more in a session of its own; and
the recovery stage allows the slowest event stage to move by up to 1 ps
through shared nets.

Every own check on R16 passes but the ring hold cells: stage balance 88.4
ps against 95, scan shift through 16 chains, four-state, latency, fanout,
SLVT share and outline, each also failing on its broken inputs.

Open:

* The ring hold-cell budget of the plan (1,328 cells on ring_clk
  paths against the own check's 1,100), missed by three attempts and
  listed in signoff/pending with its cause.
* Change A (status bits 11 and 23:16, gap saturation), below.

Known limits, listed with their reasons in runs/r16_release.rst: four of
30 mutants and one of 20 control mutants survive (the bar is met; R16 did
not trace them again), `access_resume`'s second sweep also passes on the
unmended RTL, and sign-off times `ring_rst_n` to its synchronizers' reset
pins only.

Release 1.1 (run R10) could not be rebuilt from its checkout, since
synthesis did not repeat from run to run. Synthesis now sorts its design
after splitnets, flop mapping and ABC (commit 3c464de), and R11 and R13,
both built from empty folders, wrote equal databases through the ECO
stage. `make signoff` writes every stage's fingerprint to
build/fingerprints.txt.

## Change A

Change A reports a saturated gap in the status word (bit 11
`gap_saturated`, bits 23:16 `saturated_stream`), as a functional ECO on the
release's routed database before fill. The release's RTL and scripts stay
as they are. The change is a patch (eco/change_a.patch: RTL, reference
model, testbench, ring unit bench and the Interface Specification and
Wicker-TGE Specification text) that make applies to a copy in
build/change_a/src, and the ECO's stages are in eco/ (doc/change_a.rst).
It has its own sign-off configuration, signoff/wicker_tge_change_a.toml,
with the same locked limits and a [frozen] table against the release
database before fill.

The patch applies to release 1.2.1's sources, so the patched copy has the
access hold. On it the bench passes 12 of 12 runs (530.2 M/s), coverage
100% of lines and branches, mutants 26 of 30 and 19 of 20, and the unit
benches, with the sign-off command's checks, and CI runs them on every
landing. Its section 5.6 gives the exact counts from the register stages:
a count reaches the status word one `clk` cycle after the event leaves
stage 11, and a read or a clear whose word arrives up to one `ring_clk`
cycle before the descriptor appears may also see it.

The ECO's stages ran at commit 9f09f19 on release 1.2's database before
fill (run R14, runs/r14_change_a.rst) as far as the timing step: 169 cells
added, 31 removed, none moved or resized. Its detailed routing did not
finish (stopped for memory), and the stages have not been run on release
1.2.1's database, whose netlist names differ, so the 31 removed cells that
the ECO's [frozen] table excepts are release 1.2's. Fill, views, the ECO's
sign-off and release 1.3 are open. `make signoff` signs off the release
alone, and `make signoff-change-a` runs the ECO's part. The ECO's routing
step repeats the release ECO stage's handling of DRT-1231 (eco/route.tcl
and flow/eco.tcl), a known duplication kept because the release's scripts
stay as they are.

## Releases

Release 1.2.1 is the layout of run R16, with the access hold and the ring
reset bound. Its views come from `make views` in R16's build (GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode), with the
Integration Notes and the stage slack table in doc/. `make signoff` at
commit c52f721 gave SIGNOFF PASS (29 checks passed). The sign-off command
with `--release`, run in R16's clone at commit 16e8434 (which carries
runs/signoff.csv from R16), gave SIGNOFF PASS (30 checks passed, the
record check 16 of 16), and at that commit `make all` in the clone found
every stage up to date. Release 1.2.1 replaces release 1.2. Run R15 (tag v1.2.1-rc1, commit e7fe79b), its
first candidate, built by `make` from an empty folder, gave SIGNOFF OPEN
for one pin over the data slew limit. Release 1.2 lets an access meet the
resuming engine and bounds `ring_rst_n` at 10 ns, so it should not be
integrated. The scripts of the Change A ECO stay in eco/, outside `make
all` and outside CI's flow steps, and ran at commit 9f09f19 on release 1.2.

Release 1.2 (tag v1.2) is the layout of run R13:
built by `make` from an empty folder at commit ddf834c and signed off with
SIGNOFF PASS. Its views come from `make views` in R13's build (GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode), with
the Integration Notes and the stage slack table of that time. The sign-off
command with `--release`, run in R13's clone at commit 9a38fef (which
carries runs/signoff.csv from R13), gave SIGNOFF PASS (30 checks
passed, the record check 16 of 16); at that commit
`make all` in the clone found every stage up to date. Release 1.2
replaced release 1.1.

Run R11 (tag v1.2-rc1) was the candidate for release 1.2: built from an
empty folder and signed off, but without the recovery stage, so its stage
spread (230.3 ps) missed the target.

Release 1.1 (tag v1.1) was the layout of run R10. It passed sign-off
(SIGNOFF PASS, also with `--release`), but its database cannot be made
again from its checkout: its build folder was a copy of R9's, and a clean
build of its commit made another netlist (58,571 cells), another layout
(tree and global-route logs at +10.51 and +5.97 ps of setup, -23.60 and
-24.07 ps of hold) and stopped in the ECO stage with a crash after 117
minutes, with no verdict.

Release 1.0 was the layout of run R9 (tag v1.0), built from an empty build
folder. It was not signed off: SIGNOFF OPEN without `--release` (hold
missed by up to 14.5 ps at FF, 44 pins over the data slew limit) and
SIGNOFF FAIL with it.

## Tools

| Tool | Use |
|---|---|
| `signoff` (installed on the machine) | the project's sign-off; only SIGNOFF PASS is signed off |
| Yosys 0.69 with read_slang | synthesis |
| OpenROAD 26Q2, OpenSTA | floorplan, power grid, placement, clock trees, routing, extraction, timing, views |
| KLayout Python module (`$PYTHON_EXE`) | GDS stream and layout pictures |
| Verilator 5.046 | testbench and unit benches |
| Icarus Verilog 13 | scan shift and four-state simulations of the netlists |
| Python 3 with docutils | document check |
| ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`) | cells, fakeram and fakeregfile views, used where they lie |

## Use

    make                  # synthesis to GDS through the ECO, slew and recovery stages, with the views
    make views            # LEF, Liberty (SS, TT, FF, one session each), netlist, SPEF, SDC of each mode
    make signoff          # the layout, stage fingerprints, then signoff run (both modes, SS, TT, FF) and the own checks
    make change-a         # Change A: patched copy, its synthesis and the ECO on the release database, views and GDS
    make signoff-change-a # the sign-off command on Change A's configuration and the own checks on its layout
    make fingerprints     # every stage's fingerprint in build/fingerprints.txt, to compare two builds
    make stage-table RUN=R16  # doc/stage_slack.rst from the layout that make signoff timed
    make picture          # runs/layout_final.png and runs/layout_routed.png from the final layout
    make ci               # the test command that .ci/run calls (tests/ci.sh)
    tests/units.sh        # unit benches and the chained-ring bench
    signoff run signoff/wicker_tge.toml --only lock,design,bench --out build/signoff_bench

`build/` may be a link to a folder under /var/cache; a clean clone builds it in
place. Every stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | Wicker-TGE Specification, Interface Specification, Design Review, Integration Notes, stage slack table, Change A ECO |
| rtl/ | SystemVerilog, one module per file |
| sim/ | simulation models of the seven macros and the clock-gate cell |
| model/ | reference model (SystemVerilog package) |
| tb/ | top-level testbench |
| tests/ | unit benches, chained-ring bench, CI scripts, broken-input tests of the own checks, test inputs and planted faults in tests/cases |
| checks/ | the project's own sign-off checks and the `make signoff` driver |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, and their settings |
| eco/ | Change A: the patch of the sources, the ECO stages and their make rules, planted faults |
| signoff/ | sign-off configurations of the release and of Change A, locked limits, pending list |
| runs/ | run table, run records, layout picture and report excerpts |
