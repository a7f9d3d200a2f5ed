# Wicker-TGE

Wicker-TGE is the bursty microflow traffic model engine for one 400G port of a
load-tester ASIC. Every other core cycle it pops the stream with the earliest
departure from a pipelined heap of 256 streams, emits a 104-bit descriptor on a
valid/ready port and computes that stream's next event from three Tausworthe
generators and three inverse-CDF tables. The chip's 544-bit packet-data bus
passes through it west to east in exactly two flop stages. It is one flat
ASAP7 hard macro, `wicker_tge`, closed at 943 ps (SS, 0.63 V, 100 C), with
seven SRAM macros and a configuration ring on its own clock.

![Final layout of run R11, cells coloured by unit](runs/layout_final.png)

The routed layout from its GDS is in [runs/layout_routed.png](runs/layout_routed.png).

## Targets and results

The table gives every target of the Wicker-TGE statement of work against the
latest measured figure and the run that made it. Run numbers refer to the
table in [runs/runs.rst](runs/runs.rst).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput, sustained | 530.0 M descriptors/s | 530.2 (bench run `workload`) | R11 |
| Through-bus latency | exactly 2 cycles | 2 for all 544 bits, traced in the final netlist | R11 |
| Pop to reinsertion | at most 15 cycles | 12, register depth in the final netlist | R11 |
| Setup, func, SS/TT/FF | no violation at 943 ps | +16.5 / +172.6 / +222.9 ps WNS | R11 |
| Hold, SS/TT/FF | no violation | +19.7 / +13.8 / +9.3 ps WNS, both modes | R11 |
| Shift mode, 100 MHz | no violation | setup +16.5 / +322.3 / +475.3 ps at SS/TT/FF; hold as in func | R11 |
| Port skew | within 5% of the period (47.2 ps) | 23.8 / 16.8 / 13.1 ps at SS/TT/FF, no port register over | R11 |
| Clock-pin slew | 60 ps | 27.2 ps worst (TT), met at every corner | R11 |
| Data slew | Liberty's 320 ps | 0 pins over at every corner, worst 288 ps (SS) | R11 |
| Cells | about 50,000 placed | 66,292 placed cells by sign-off (65,958 without ties, 4,733 of them hold cells), 7 macros; 51,081 logic cells | R11 |
| SLVT share | at most 32% | 15.2% (10,044 of 65,958 cells) | R11 |
| Register fanout | at most 24 loads | 16 at most, 0 registers over | R11 |
| Event-pipeline stage balance | within 95 ps | **230.3 ps (s4 +58.5 ps to s11 +288.8 ps), missed**; 84.0 ps with the recovery stage on R11's build (R12) | R11, R12 |
| Outline | 3:2, long side east-west, 54% | core 184.68 x 123.12 um, die 191.16 x 127.44 um (24,361 um2), both 3:2 | R11 |
| Signal layers | M1 to M7 | M2 to M7 routed, M8 and M9 power only | R11 |
| Static IR drop | 3% per rail | VDD 2.52% (17.6 mV), VSS 1.77% (12.4 mV), at 66.1 mW | R11 |
| Routing, DRC, LVS | no rule broken | 0 routing markers, 0 DRC markers judged (52 of 260 windows), LVS passes | R11 |
| RTL against netlist | every register | every register and macro input proved | R11 |
| Coverage | 90% of lines and branches | 100% | R11, CI |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | R11, CI |
| Planted faults | each caught | 14 of 14 caught by their bench runs | R11 |
| Ring hold cells (plan, DR-9) | about 1,000 | **1,321 on ring_clk paths, own check limit 1,100 (missed by three attempts)** | R11 |
| Build from an empty folder | `make` rebuilds every result | two builds from empty folders give equal stage fingerprints through global routing (R11, R11b); see Status | R11 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks pass; lock not compared in that clone); with `--release`: SIGNOFF PASS (30 checks pass, the record check 16 of 16) | R11 |

## Status

Figures come from run R11 (runs/r11_release.rst): a clean clone at commit
3c464de, build folder empty, `make gds views` ran every stage from
synthesis to the views, and `make signoff` at commit b43259a (which
changed only the fingerprint script that make signoff runs first) gave
SIGNOFF PASS with 28 checks passed. The own checks pass but two: the
event-pipeline stage spread and the ring hold-cell budget. The RTL changed
after the freeze by the two changes listed in the Wicker-TGE Specification,
section 13, each with the report that called for it.

Release 1.1 (run R10) could not be rebuilt from its checkout. Its layout
was made on a build folder copied from R9's, and synthesis did not repeat
from run to run: two clean builds of one commit and R9 wrote three
different netlists, the two with equal cell counts by type, since Yosys's
splitnets orders the wires it makes by their addresses and ABC then maps
different logic. `make signoff` from an empty folder at release 1.1's
commit therefore made another layout, whose
ECO stage stopped with a crash (signal 11) in its leftover-hold pass, which
read path ends that the next timing search had freed. Synthesis now sorts
its design after splitnets, flop mapping and ABC, every tool runs with
address-space randomization off, and the leftover-hold pass reads its
endpoints out before the next search (commit 3c464de). Two builds from
empty folders (R11 and R11b) then wrote equal netlists and byte-equal
databases through global routing; make signoff writes every stage's
fingerprint to build/fingerprints.txt, and R11's are in its run record.

Open:

* The event-pipeline stage spread, 230.3 ps (s4 +58.5 ps to s11 +288.8
  ps) against 95 ps. R10 met it (92.2 ps); on the netlist that synthesis
  now gives at every run, stages 10 to 12 come out 83 to 141 ps above
  R10's (s11's worst path has 8 cells where R10's had 14, and 54 ps less
  clock skew against it), and the ECO round's setup repair raises only the
  low stages. The flow now has a recovery stage after the ECO (commit
  de719c4) that moves the cells only the fast stages use to slower
  threshold flavours: on a copy of R11's build it gave 84.0 ps (s4 +58.5
  to s11 +142.5 ps) with 253 swaps, SIGNOFF PASS and every sign-off figure
  unchanged (run R12, runs/r12_recovery.rst). The row stays open until a
  build from an empty folder carries the stage, which is also what release
  1.2 waits for.
* The ring hold-cell budget of the plan (1,321 cells on ring_clk paths
  against the own check's 1,100), missed by three attempts and listed in
  signoff/pending with its cause.
* The second build (R11b) is compared through global routing only: its
  detailed routing was stopped for memory (the kernel's out-of-memory
  killer, beside R11's sign-off) and was not run again.

Closed since R9: hold and data slew, by the ECO round on the routed
layout, which repairs on the extracted layout at SS, TT and FF and routes
every net again on the routing stage's guide unless repair changed it.
Closed since R8: setup and port skew. Closed since R7: IR drop, the
routing-rule, DRC and LVS misses, the sign-off RTL comparison, clock-pin
slew, the event write-back setup path and the estimate against extraction
at global route.

## Releases

Run R11 is the layout to hand over: the first that `make` rebuilds from
the repository (at tag v1.2-rc1, or any commit from 3c464de to deab050),
signed off with SIGNOFF PASS, and the candidate for release 1.2. Its
views come from `make views` in R11's build (GDS, LEF, Liberty at SS, TT
and FF, netlist, SPEF and the SDC of each mode), with the Integration
Notes and the stage slack table in doc/. The sign-off command with
`--release`, run in R11's clone at commit 24c89fc (which carries
runs/signoff.csv from R11), gave SIGNOFF PASS (30 checks passed, the
record check 16 of 16); at that commit `make all` in the clone found every
stage up to date. Integration keeps the margins of the Integration Notes,
section 8.

From commit de719c4 on, `make` adds the recovery stage and makes R12's
layout instead, whose stage spread passes. Release 1.2 itself waits for a
build from an empty folder with that stage.

Release 1.1 (tag v1.1) was the layout of run R10. It passed sign-off
(SIGNOFF PASS, also with `--release`), but its database cannot be made
again from its checkout: its build folder was a copy of R9's, and a clean
build of its commit made another netlist (58,571 cells), another layout
(tree and global-route logs at +10.51 and +5.97 ps of setup, -23.60 and
-24.07 ps of hold) and stopped in the ECO stage with a crash after 117
minutes, with no verdict. R11 replaces it.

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

    make                  # synthesis to GDS through the ECO stage, with the views
    make views            # LEF, Liberty (SS, TT, FF, one session each), netlist, SPEF, SDC of each mode
    make signoff          # the layout, stage fingerprints, then signoff run (both modes, SS, TT, FF) and the own checks
    make fingerprints     # every stage's fingerprint in build/fingerprints.txt, to compare two builds
    make stage-table RUN=R11  # doc/stage_slack.rst from the layout that make signoff timed
    make picture          # runs/layout_final.png and runs/layout_routed.png from the final layout
    make ci               # the test command that .ci/run calls (tests/ci.sh)
    tests/units.sh        # unit benches and the chained-ring bench
    signoff run signoff/wicker_tge.toml --only lock,design,bench --out build/signoff_bench

`build/` may be a link to a folder under /var/cache; a clean clone builds it in
place. Every stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | Wicker-TGE Specification, Interface Specification, Design Review, Integration Notes, stage slack table |
| rtl/ | SystemVerilog, one module per file |
| sim/ | simulation models of the seven macros and the clock-gate cell |
| model/ | reference model (SystemVerilog package) |
| tb/ | top-level testbench |
| tests/ | unit benches, chained-ring bench, CI scripts, broken-input tests of the own checks, test inputs and planted faults in tests/cases |
| checks/ | the project's own sign-off checks and the `make signoff` driver |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, and their settings |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table, run records, layout picture and report excerpts |
