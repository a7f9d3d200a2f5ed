# Wicker-TGE

Wicker-TGE is the bursty microflow traffic model engine for one 400G port of a
load-tester ASIC. Every other core cycle it pops the stream with the earliest
departure from a pipelined heap of 256 streams, emits a 104-bit descriptor on a
valid/ready port and computes that stream's next event from three Tausworthe
generators and three inverse-CDF tables. The chip's 544-bit packet-data bus
passes through it west to east in exactly two flop stages. It is one flat
ASAP7 hard macro, `wicker_tge`, closed at 943 ps (SS, 0.63 V, 100 C), with
seven SRAM macros and a configuration ring on its own clock.

![Final layout of run R13, cells coloured by unit](runs/layout_final.png)

The routed layout from its GDS is in [runs/layout_routed.png](runs/layout_routed.png).

## Targets and results

The table gives every target of the Wicker-TGE statement of work against the
latest measured figure and the run that made it. Run numbers refer to the
table in [runs/runs.rst](runs/runs.rst).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput, sustained | 530.0 M descriptors/s | 530.2 (bench run `workload`) | R13 |
| Through-bus latency | exactly 2 cycles | 2 for all 544 bits, traced in the final netlist | R13 |
| Pop to reinsertion | at most 15 cycles | 12, register depth in the final netlist | R13 |
| Setup, func, SS/TT/FF | no violation at 943 ps | +16.5 / +172.6 / +222.9 ps WNS | R13 |
| Hold, SS/TT/FF | no violation | +19.7 / +13.8 / +9.3 ps WNS, both modes | R13 |
| Shift mode, 100 MHz | no violation | setup +16.5 / +322.3 / +475.3 ps at SS/TT/FF; hold as in func | R13 |
| Port skew | within 5% of the period (47.2 ps) | 23.8 / 16.8 / 13.1 ps at SS/TT/FF, no port register over | R13 |
| Clock-pin slew | 60 ps | 27.2 ps worst (TT), met at every corner | R13 |
| Data slew | Liberty's 320 ps | 0 pins over at every corner, worst 288 ps (SS) | R13 |
| Cells | about 50,000 placed | 66,292 placed cells by sign-off (65,958 without ties, 4,733 of them hold cells), 7 macros; 51,081 logic cells | R13 |
| SLVT share | at most 32% | 15.0% (9,919 of 65,958 cells) | R13 |
| Register fanout | at most 24 loads | 16 at most, 0 registers over | R13 |
| Event-pipeline stage balance | within 95 ps | 84.0 ps (s4 +58.5 ps to s11 +142.5 ps) | R13 |
| Outline | 3:2, long side east-west, 54% | core 184.68 x 123.12 um, die 191.16 x 127.44 um (24,361 um2), both 3:2 | R13 |
| Signal layers | M1 to M7 | M2 to M7 routed, M8 and M9 power only | R13 |
| Static IR drop | 3% per rail | VDD 2.52% (17.6 mV), VSS 1.77% (12.4 mV), at 66.1 mW | R13 |
| Routing, DRC, LVS | no rule broken | 0 routing markers, 0 DRC markers judged (52 of 260 windows), LVS passes | R13 |
| RTL against netlist | every register | every register and macro input proved | R13 |
| Coverage | 90% of lines and branches | 100% | R13, CI |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | R13, CI |
| Planted faults | each caught | 14 of 14 caught by their bench runs | R13 |
| Ring hold cells (plan, DR-9) | about 1,000 | **1,321 on ring_clk paths, own check limit 1,100 (missed by three attempts)** | R13 |
| Build from an empty folder | `make` rebuilds every result | every stage database of R13 equal to R11's (also built from an empty folder) through the ECO stage and to R12's after it; fingerprints of all 16 stages equal to R12's | R13 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks pass); with `--release`: SIGNOFF PASS (30 checks pass, the record check 16 of 16) | R13 |

## Status

Release 1.2 is run R13 (runs/r13_release.rst): a clean clone at commit
ddf834c, build folder empty, `make gds views` ran every stage from
synthesis to the views, including the recovery stage, and `make signoff`
gave SIGNOFF PASS with 29 checks passed. Every own check passes but the
ring hold-cell budget. The RTL changed after the freeze by the two changes
listed in the Wicker-TGE Specification, section 13, each with the report
that called for it.

Release 1.1 (run R10) could not be rebuilt from its checkout. Its layout
was made on a build folder copied from R9's, and synthesis did not repeat
from run to run: two clean builds of one commit and R9 wrote three
different netlists, the two with equal cell counts by type, since Yosys's
splitnets orders the wires it makes by their addresses and ABC then maps
different logic. `make signoff` from an empty folder at release 1.1's
commit therefore made another layout, whose ECO stage stopped with a crash
(signal 11) in its leftover-hold pass, which read path ends that the next
timing search had freed. Synthesis now sorts its design after splitnets,
flop mapping and ABC, every tool runs with address-space randomization
off, and the leftover-hold pass reads its endpoints out before the next
search (commit 3c464de). R11 and R13, both built from empty folders, wrote
equal databases through the ECO stage, and R13's recovery and final
stages equal R12's (the recovery stage run on R11's ECO database). `make
signoff` writes every stage's fingerprint to build/fingerprints.txt.

The stage spread is closed by the recovery stage after the ECO (commit
de719c4), which moves the cells that only the fastest event stages use to
slower threshold flavours: 84.0 ps (s4 +58.5 to s11 +142.5 ps) against 95
ps, where R11 without it read 230.3 ps.

Open:

* The ring hold-cell budget of the plan (1,321 cells on ring_clk paths
  against the own check's 1,100), missed by three attempts and listed in
  signoff/pending with its cause.
* Change A (status bits 11 and 23:16, gap saturation) as a functional ECO
  on release 1.2, below.

Closed since R9: hold and data slew, by the ECO round on the routed
layout, which repairs on the extracted layout at SS, TT and FF and routes
every net again on the routing stage's guide unless repair changed it.
Closed since R8: setup and port skew. Closed since R7: IR drop, the
routing-rule, DRC and LVS misses, the sign-off RTL comparison, clock-pin
slew, the event write-back setup path and the estimate against extraction
at global route.

## Change A

Change A reports a saturated gap in the status word (bit 11
`gap_saturated`, bits 23:16 `saturated_stream`), as a functional ECO on
release 1.2's routed database before fill. The release's RTL and scripts
stay as they are. The change is a patch (eco/change_a.patch: RTL, reference
model, testbench, ring unit bench and the Interface Specification and
Wicker-TGE Specification text) that make applies to a copy in
build/change_a/src, and the ECO's stages are in eco/ (doc/change_a.rst).
It has its own sign-off configuration, signoff/wicker_tge_change_a.toml,
with the same locked limits and a [frozen] table against the release
database before fill.

Done and run (run R14, runs/r14_change_a.rst):

* The patched copy passes the bench (12 runs, 530.2 M/s), coverage (100%
  of lines and branches) and mutants (26 of 30, 19 of 20) with the sign-off
  command's design, bench, coverage and mutants checks, and the ring unit
  bench pins the rule that a count wins over a clear in the same cycle.
  CI runs them on every landing.
* On release 1.2's database before fill (the recovery stage's output,
  equal in R12 and R13): synthesis of the patched copy with the release's
  script, the register comparison (18 new registers, 9 read-back registers
  whose next state changed, nothing else), insertion (18 flops and 125 cone
  gates, the new flops on clk chains 11 and 12, 31 release cells left
  without a load removed), and the ECO's own timing step (26 hold cells,
  new paths at SS +601.2 ps setup, at FF +14.8 ps hold). The frozen check
  on that database changes nothing but the listed cells (cells added 169,
  removed 31, moved 0, resized 0).

Open: the ECO's detailed routing has not finished. Its first run reached
90% of the router's first pass with 23 GB and was stopped by the kernel's
out-of-memory killer beside R13's sign-off run (the run was set to be the
one stopped). Fill, views, GDS, the ECO's sign-off with its frozen and
goal checks, the own checks on the ECO layout and release 1.3 follow it.
`make signoff` still signs off the release alone; `make signoff-change-a`
runs the ECO's part. The ECO's routing step repeats the release ECO
stage's handling of DRT-1231 (eco/route.tcl and flow/eco.tcl), a known
duplication kept because the release's scripts stay as they are.

## Releases

Release 1.2 (tag v1.2) is the layout of run R13, the one to hand over:
built by `make` from an empty folder at commit ddf834c and signed off with
SIGNOFF PASS. Its views come from `make views` in R13's build (GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode), with
the Integration Notes and the stage slack table in doc/. The sign-off
command with `--release`, run in R13's clone at commit 9a38fef (which
carries runs/signoff.csv from R13), gave SIGNOFF PASS (30 checks
passed, the record check 16 of 16); at that commit
`make all` in the clone found every stage up to date. Integration keeps
the margins of the Integration Notes, section 8. Release 1.2 replaces
release 1.1 as the layout to hand over.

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

    make                  # synthesis to GDS through the ECO and recovery stages, with the views
    make views            # LEF, Liberty (SS, TT, FF, one session each), netlist, SPEF, SDC of each mode
    make signoff          # the layout, stage fingerprints, then signoff run (both modes, SS, TT, FF) and the own checks
    make change-a         # Change A: patched copy, its synthesis and the ECO on the release database, views and GDS
    make signoff-change-a # the sign-off command on Change A's configuration and the own checks on its layout
    make fingerprints     # every stage's fingerprint in build/fingerprints.txt, to compare two builds
    make stage-table RUN=R13  # doc/stage_slack.rst from the layout that make signoff timed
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
