# Wicker-TGE

Wicker-TGE is the bursty microflow traffic model engine for one 400G port of a
load-tester ASIC. Every other core cycle it pops the stream with the earliest
departure from a pipelined heap of 256 streams, emits a 104-bit descriptor on a
valid/ready port and computes that stream's next event from three Tausworthe
generators and three inverse-CDF tables. The chip's 544-bit packet-data bus
passes through it west to east in exactly two flop stages. It is one flat
ASAP7 hard macro, `wicker_tge`, closed at 943 ps (SS, 0.63 V, 100 C), with
seven SRAM macros and a configuration ring on its own clock.

![Final layout of run R10, cells coloured by unit](runs/layout_final.png)

The routed layout from its GDS is in [runs/layout_routed.png](runs/layout_routed.png).

## Targets and results

The table gives every target of the Wicker-TGE statement of work against the
latest measured figure and the run that made it. Run numbers refer to the
table in [runs/runs.rst](runs/runs.rst).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput, sustained | 530.0 M descriptors/s | 530.2 (bench run `workload`) | R10 |
| Through-bus latency | exactly 2 cycles | 2 for all 544 bits, traced in the final netlist | R10 |
| Pop to reinsertion | at most 15 cycles | 12, register depth in the final netlist | R10 |
| Setup, func, SS/TT/FF | no violation at 943 ps | +18.2 / +158.5 / +202.4 ps WNS | R10 |
| Hold, SS/TT/FF | no violation | +15.6 / +18.2 / +6.7 ps WNS, both modes | R10 |
| Shift mode, 100 MHz | no violation | setup +39.7 / +327.3 / +482.2 ps at SS/TT/FF; hold as in func | R10 |
| Port skew | within 5% of the period (47.2 ps) | 27.7 / 19.1 / 14.1 ps at SS/TT/FF, no port register over | R10 |
| Clock-pin slew | 60 ps | 27.2 ps worst (TT), met at every corner | R10 |
| Data slew | Liberty's 320 ps | 0 pins over at every corner, worst 302 ps (FF) | R10 |
| Cells | about 50,000 placed | 66,115 placed cells by sign-off (65,781 without ties, 5,063 of them hold cells), 7 macros; 50,633 logic cells | R10 |
| SLVT share | at most 32% | 13.5% (8,847 of 65,781 cells) | R10 |
| Register fanout | at most 24 loads | 19 at most, 0 registers over | R10 |
| Event-pipeline stage balance | within 95 ps | 92.2 ps (s13 +55.7 ps to s11 +147.9 ps) | R10 |
| Outline | 3:2, long side east-west, 54% | core 184.68 x 123.12 um, die 191.16 x 127.44 um (24,361 um2), both 3:2 | R10 |
| Signal layers | M1 to M7 | M2 to M7 routed, M8 and M9 power only | R10 |
| Static IR drop | 3% per rail | VDD 2.52% (17.6 mV), VSS 1.66% (11.6 mV), at 65.9 mW | R10 |
| Routing, DRC, LVS | no rule broken | 0 routing markers, 0 DRC markers judged (52 of 260 windows), LVS passes | R10 |
| RTL against netlist | every register | every register and macro input proved | R10 |
| Coverage | 90% of lines and branches | 100% | R10, CI |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | R10, CI |
| Planted faults | each caught | 14 of 14 caught by their bench runs | R10 |
| Ring hold cells (plan, DR-9) | about 1,000 | 1,331 on ring_clk paths, own check limit 1,100 (missed by three attempts) | R10 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks pass) | R10 |

## Status

Figures come from run R10 (runs/r10_closure.rst): `make signoff` in a clean
clone at commit 1639900, on a build folder copied from R9's, whose stages
from synthesis to detailed routing have the same inputs and were kept by
their content hashes; the ECO stage (flow of commit 303a3ef) and every
stage after it ran anew. The sign-off command gave SIGNOFF PASS with 29
checks passed (frozen, antenna, rebuilt and levels not applicable). The
RTL changed after the freeze by the two changes listed in the Wicker-TGE
Specification, section 13, each with the report that called for it.

Closed since R9: hold, data slew and the event-pipeline stage balance,
by the ECO round on the routed layout, which repairs on the extracted
layout at SS, TT and FF and routes every net again on the routing stage's
guide unless repair changed it. Closed since R8: setup and port skew.
Closed since R7: IR drop, the routing-rule, DRC and LVS misses, the
sign-off RTL comparison, clock-pin slew, the event write-back setup path
and the estimate against extraction at global route.

Open: the ring hold-cell budget of the plan (1,331 cells on ring_clk paths
against the own check's 1,100), missed by three attempts and listed in
signoff/pending with its cause. No build of R10 started from an empty
folder; release 1.0 (R9) did.

## Releases

Release 1.1 is the layout of run R10 and the one to hand over. Its views
come from `make views` in R10's build (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF and the SDC of each mode), with the Integration Notes and the
stage slack table in doc/. The sign-off command with `--release`, run from
a clean clone at commit 18a8b5b on R10's build, gave SIGNOFF PASS (30
checks passed, the record check 16 of 16 against runs/signoff.csv); at that
commit `make` in the clone found every stage up to date. Integration keeps
the margins of the Integration Notes, section 8.

Release 1.0 was the layout of run R9 (tag v1.0), built from an empty build
folder. It was not signed off: SIGNOFF OPEN without `--release` (hold
missed by up to 14.5 ps at FF, 44 pins over the data slew limit) and
SIGNOFF FAIL with it. R10 starts from its routed database.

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
    make signoff          # the layout, then signoff run (both modes, SS, TT, FF) and the own checks
    make stage-table RUN=R10  # doc/stage_slack.rst from the layout that make signoff timed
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
