# Wicker-TGE

Wicker-TGE is the bursty microflow traffic model engine for one 400G port of a
load-tester ASIC. Every other core cycle it pops the stream with the earliest
departure from a pipelined heap of 256 streams, emits a 104-bit descriptor on a
valid/ready port and computes that stream's next event from three Tausworthe
generators and three inverse-CDF tables. The chip's 544-bit packet-data bus
passes through it west to east in exactly two flop stages. It is one flat
ASAP7 hard macro, `wicker_tge`, closed at 943 ps (SS, 0.63 V, 100 C), with
seven SRAM macros and a configuration ring on its own clock.

![Final layout, cells coloured by unit](runs/layout_final.png)

The routed layout from its GDS is in [runs/layout_routed.png](runs/layout_routed.png).

## Targets and results

The table gives every target of the Wicker-TGE statement of work against the
latest measured figure and the run that made it. Run numbers refer to the
table in [runs/runs.rst](runs/runs.rst).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput, sustained | 530.0 M descriptors/s | 530.2 (bench run `workload`) | R1 |
| Through-bus latency | exactly 2 cycles | 2 for all 544 bits, traced in the final netlist | R7 |
| Pop to reinsertion | at most 15 cycles | 12, register depth in the final netlist | R7 |
| Setup, func, SS | no violation at 943 ps | -68.2 ps WNS, 129 endpoints (event write-back into the parking buffer), TNS -2.31 ns | R7 |
| Hold, func, FF | no violation | -57.3 ps WNS, 92 endpoints (-33.1 ps at SS, -47.3 ps at TT) | R7 |
| Shift mode, 100 MHz | no violation | setup met; hold as in func (the same short paths) | R7 |
| Cells | about 50,000 placed | 59,616 standard cells (3,795 of them hold-repair cells), 7 macros; 49,437 counted by sign-off | R7 |
| SLVT share | at most 32% | 9.1% (5,423 of 59,391 cells) | R7 |
| Register fanout | at most 24 loads | 22 at most, 0 registers over | R7 |
| Event-pipeline stage balance | within 95 ps | 300.1 ps (s8 -12.4 ps to s2 287.8 ps), open | R7 |
| Outline | 3:2, long side east-west, 54% | core 184.68 x 123.12 um, die 191.16 x 127.44 um (24,361 um2), both 3:2 | R7 |
| Signal layers | M1 to M7 | M2 to M7 routed, M8 and M9 power only | R7 |
| Static IR drop | 3% per rail | VDD 12.7%, VSS 5.6% at 60.7 mW, open | R7 |
| Coverage | 90% of lines and branches | 100% of 756 lines and 327 branches (12 runs, 4 written exclusions) | R7, CI |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | R7, CI |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL in R7, every miss listed in signoff/pending | R7 |

## Status

The RTL is frozen (Wicker-TGE Specification, section 13): the sources last
changed in commit 19ed1fe, and the die and core are fixed at 191.16 x
127.44 um and 184.68 x 123.12 um. Later RTL changes need a reason from a
report, a review finding or a failing test.

Figures come from run R7, the first full pass: the flow of commit b8b1c17
and the GDS stream of 2427e30 from a clean build folder, then `make
signoff`. CI runs coverage and mutants again on every landing.

Closed: the full flow from RTL to GDS with scan chains (15 balanced `clk`
chains of 641 or 642 flops and a `ring_clk` chain of 112, regrouped by
clock leaf after the tree), clock trees with the macro clock pins on the
register tree, repair at SS and FF, routing on M2 to M7 with no overflow
and a clean detailed route, fill, extraction, the SS and FF Liberty views,
LEF, netlist, SPEF, SDC and GDS; `make signoff`, which ran every check of
the sign-off command in both modes at SS, TT and FF and the project's own
checks; coverage (100% of lines and branches) and the mutant bar in CI.
Sign-off passes lock, design, bench (530.2 M/s), coverage, mutants,
gatesim, size, equiv, structure, crossings, placement, macros, grid,
power, corners, parasitics, sdc, constrained, exceptions and goals.

Open, each in signoff/pending with its figure: setup and hold after
extraction (no ECO run yet), port skew and clock-pin slew, data slew at 57
pins, IR drop over the register files, technology-rule and DRC violations
that detailed routing did not report, 16 wires missing from the GDS, the
sign-off RTL comparison, the event-pipeline stage balance and the ring
hold-cell budget. The design is not signed off.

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

    make                  # synthesis to GDS, with LEF, Liberty (SS, FF), netlist, SPEF and SDC
    make signoff          # the layout, then signoff run (both modes, SS, TT, FF) and the own checks
    make picture          # runs/layout_final.png and runs/layout_routed.png from the final layout
    make ci               # the test command that .ci/run calls (tests/ci.sh)
    tests/units.sh        # unit benches and the chained-ring bench
    signoff run signoff/wicker_tge.toml --only lock,design,bench --out build/signoff_bench

`build/` may be a link to a folder under /var/cache; a clean clone builds it in
place. Every stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | Wicker-TGE Specification, Interface Specification, Design Review |
| rtl/ | SystemVerilog, one module per file |
| sim/ | simulation models of the seven macros |
| model/ | reference model (SystemVerilog package) |
| tb/ | top-level testbench |
| tests/ | unit benches, chained-ring bench, CI scripts, broken-input tests of the own checks |
| checks/ | the project's own sign-off checks and the `make signoff` driver |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, and their settings |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table, run records, layout picture and report excerpts |
