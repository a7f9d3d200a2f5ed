# Wicker-TGE

Wicker-TGE is the bursty microflow traffic model engine for one 400G port of a
load-tester ASIC. Every other core cycle it pops the stream with the earliest
departure from a pipelined heap of 256 streams, emits a 104-bit descriptor on a
valid/ready port and computes that stream's next event from three Tausworthe
generators and three inverse-CDF tables. The chip's 544-bit packet-data bus
passes through it west to east in exactly two flop stages. It is one flat
ASAP7 hard macro, `wicker_tge`, closed at 943 ps (SS, 0.63 V, 100 C), with
seven SRAM macros and a configuration ring on its own clock.

![Final layout of release 1.0 (run R9), cells coloured by unit](runs/layout_final.png)

The routed layout from its GDS is in [runs/layout_routed.png](runs/layout_routed.png).

## Targets and results

The table gives every target of the Wicker-TGE statement of work against the
latest measured figure and the run that made it. Run numbers refer to the
table in [runs/runs.rst](runs/runs.rst).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput, sustained | 530.0 M descriptors/s | 530.2 (bench run `workload`) | R9 |
| Through-bus latency | exactly 2 cycles | 2 for all 544 bits, traced in the final netlist | R9 |
| Pop to reinsertion | at most 15 cycles | 12, register depth in the final netlist | R9 |
| Setup, func, SS/TT/FF | no violation at 943 ps | +10.1 / +132.9 / +184.7 ps WNS (heap level-7 read address to the level-5 step at SS) | R9 |
| Hold, SS/TT/FF | no violation | -4.7 / -10.5 / -14.5 ps (3 / 10 / 33 endpoints, event-pipeline stage registers) | R9 |
| Shift mode, 100 MHz | no violation | setup +16.4 ps at SS; hold as in func | R9 |
| Port skew | within 5% of the period (47.2 ps) | 28.1 / 19.5 / 13.9 ps at SS/TT/FF, no port register over | R9 |
| Clock-pin slew | 60 ps | 27.2 ps worst (TT), met at every corner | R9 |
| Data slew | Liberty's 320 ps | 44 pins over at SS (scan-enable buffer tree, worst 398 ps), 30 at TT, 29 at FF | R9 |
| Cells | about 50,000 placed | 64,489 placed cells by sign-off (64,155 without ties, 3,672 of them hold cells), 7 macros; 50,633 logic cells | R9 |
| SLVT share | at most 32% | 12.9% (8,304 of 64,155 cells) | R9 |
| Register fanout | at most 24 loads | 19 at most, 0 registers over | R9 |
| Event-pipeline stage balance | within 95 ps | 124.6 ps (s13 +17.8 ps to s12 +142.4 ps); 113.3 ps in R8 | R9 |
| Outline | 3:2, long side east-west, 54% | core 184.68 x 123.12 um, die 191.16 x 127.44 um (24,361 um2), both 3:2 | R9 |
| Signal layers | M1 to M7 | M2 to M7 routed, M8 and M9 power only | R9 |
| Static IR drop | 3% per rail | VDD 2.51% (17.6 mV), VSS 1.66% (11.6 mV), at 65.7 mW | R9 |
| Routing, DRC, LVS | no rule broken | 0 routing markers, 0 DRC markers judged (52 of 260 windows), LVS passes | R9 |
| RTL against netlist | every register | every register and macro input proved | R9 |
| Coverage | 90% of lines and branches | 100% | R9, CI |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | R9, CI |
| Planted faults | each caught | 14 of 14 caught by their bench runs | R9 |
| Ring hold cells (plan, DR-9) | about 1,000 | 1,324 on ring_clk paths, own check limit 1,100 | R9 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (slack, electrical); with `--release`, SIGNOFF FAIL | R9 |

## Status

Figures come from run R9 (runs/r9_release.rst): `make signoff` in a clean
clone with a build folder that started empty, the layout flow of commit
7d2cca8, then the sign-off command without and with `--release` at commit
43377c6, which adds only the sign-off record and the pending list. The
RTL changed after the freeze by the two changes listed in the Wicker-TGE
Specification, section 13, each with the report that called for it.

Closed since R8: setup (met at every corner), port skew (a tree buffer
whose loads lie beyond a macro now hands them to a buffer in their
middle). Closed since R7: IR drop, the routing-rule, DRC and LVS misses,
the sign-off RTL comparison, clock-pin slew, the event write-back setup
path and the estimate against extraction at global route.

Open, each in signoff/pending with its figure: hold (-14.5 ps at FF, 33
endpoints) and data slew (44 pins at SS), which the ECO stage repaired in
a round that lost 70.7 ps of setup once the layout was routed again, so
the round was not taken; the stage balance (124.6 ps); and the ring
hold-cell budget (1,324 against 1,100, missed by three attempts). The
design is not signed off.

## Release 1.0

Release 1.0 is the layout of run R9, handed over with the views that
`make views` writes (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
the SDC of each mode), the Integration Notes and the stage slack table in
doc/. Its sign-off verdict is SIGNOFF OPEN without `--release` (28 checks
pass, slack and electrical open) and SIGNOFF FAIL with it, since the
release bars fail every open item. It is not
signed off: hold misses by up to 14.5 ps at FF and 44 pins exceed the data
slew limit at SS, and two of the plan's targets (stage balance, ring hold
cells) are missed. Integration must keep the margins that the Integration
Notes, section 8, give for these. At the commit that carries this README,
`make` in the release clone found every stage up to date.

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
    make stage-table RUN=R9   # doc/stage_slack.rst from the layout that make signoff timed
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
