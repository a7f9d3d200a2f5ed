# Wicker-TGE

Wicker-TGE is the bursty microflow traffic model engine for one 400G port of a
load-tester ASIC. Every other core cycle it pops the stream with the earliest
departure from a pipelined heap of 256 streams, emits a 104-bit descriptor on a
valid/ready port and computes that stream's next event from three Tausworthe
generators and three inverse-CDF tables. The chip's 544-bit packet-data bus
passes through it west to east in exactly two flop stages. It is one flat
ASAP7 hard macro, `wicker_tge`, closed at 943 ps (SS, 0.63 V, 100 C), with
seven SRAM macros and a configuration ring on its own clock.

![Final layout of run R8, cells coloured by unit](runs/layout_final.png)

The routed layout from its GDS is in [runs/layout_routed.png](runs/layout_routed.png).

## Targets and results

The table gives every target of the Wicker-TGE statement of work against the
latest measured figure and the run that made it. Run numbers refer to the
table in [runs/runs.rst](runs/runs.rst).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput, sustained | 530.0 M descriptors/s | 530.2 (bench run `workload`) | R8 |
| Through-bus latency | exactly 2 cycles | 2 for all 544 bits, traced in the final netlist | R8 |
| Pop to reinsertion | at most 15 cycles | 12, register depth in the final netlist | R8 |
| Setup, func, SS | no violation at 943 ps | -26.4 ps WNS, 6 endpoints (heap register-file address to the level-5 step), TNS -87.5 ps | R8 |
| Hold, func, SS/TT/FF | no violation | -12.3 / -14.8 / -20.9 ps (72 endpoints at FF, ring scan hops and heap address registers) | R8 |
| Shift mode, 100 MHz | no violation | setup met; hold as in func | R8 |
| Port skew | within 5% of the period (47.2 ps) | 79.8 ps at SS (through bus's stage-2 flops late) | R8 |
| Clock-pin slew | 60 ps | met at every corner | R8 |
| Data slew | Liberty's 320 ps | 54 pins over at SS, 15 at TT and FF | R8 |
| Cells | about 50,000 placed | 64,734 placed cells by sign-off (64,400 without ties, 3,884 of them hold cells and 1,599 clock leaf buffers), 7 macros; 50,633 logic cells | R8 |
| SLVT share | at most 32% | 13.4% (8,604 of 64,400 cells) | R8 |
| Register fanout | at most 24 loads | 18 at most, 0 registers over | R8 |
| Event-pipeline stage balance | within 95 ps | 113.3 ps (s13 +2.7 ps to s11 +116.0 ps), 77.5 ps at placement | R8 |
| Outline | 3:2, long side east-west, 54% | core 184.68 x 123.12 um, die 191.16 x 127.44 um (24,361 um2), both 3:2 | R8 |
| Signal layers | M1 to M7 | M2 to M7 routed, M8 and M9 power only | R8 |
| Static IR drop | 3% per rail | VDD 2.52%, VSS 1.66% at 65.9 mW | R8 |
| Routing, DRC, LVS | no rule broken | 0 routing markers, 0 DRC markers judged (52 of 260 windows), LVS passes | R8 |
| RTL against netlist | every register | every register and macro input proved | R8 |
| Coverage | 90% of lines and branches | 100% (CI) | R8, CI |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | R8, CI |
| Planted faults | each caught | 14 of 14 caught by their bench runs | R8 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN in R8: 26 checks pass, slack, clocks and electrical open in signoff/pending | R8 |

## Status

Figures come from run R8: the flow of commit a89b73b from a new build
folder to the routed database, which the flow now takes through fill,
extraction, views and stream with no ECO round, then the sign-off command
and the own checks on that layout (runs/signoff.csv holds the sign-off's
figures). The RTL changed after the freeze by the
two changes listed in the Wicker-TGE Specification, section 13, each with
the report that called for it.

Closed since R7: IR drop (new grid), the routing-rule, DRC and LVS misses
(the layout is written before extraction, and the stream keeps every wire),
the sign-off RTL comparison (synthesis keeps flops of equal input apart),
clock-pin slew (leaf buffers under every tree net), the event write-back
setup path (a copy of the reinsertion key), and the estimate against
extraction at global route (within 10 ps).

Open, each in signoff/pending with its figure: setup (-26.4 ps at 6
endpoints) and hold (-20.9 ps at FF) on the routed layout, since the ECO
stage's first round broke the routing and was rejected (run record R8a);
port skew (79.8 ps); data slew at 54 pins; the stage balance (113.3 ps);
and the ring hold-cell budget (1,328 against 1,100). The design is not
signed off, and no release has been made.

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
    make stage-table RUN=R8   # doc/stage_slack.rst from the layout that make signoff timed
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
