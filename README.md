# Wicker-TGE

Wicker-TGE is the bursty microflow traffic model engine for one 400G port of a
load-tester ASIC. Every other core cycle it pops the stream with the earliest
departure from a pipelined heap of 256 streams, emits a 104-bit descriptor on a
valid/ready port and computes that stream's next event from three Tausworthe
generators and three inverse-CDF tables. The chip's 544-bit packet-data bus
passes through it west to east in exactly two flop stages. It is one flat
ASAP7 hard macro, `wicker_tge`, closed at 943 ps (SS, 0.63 V, 100 C), with
seven SRAM macros and a configuration ring on its own clock.

![Placed layout](runs/layout_placed.png)

## Targets and results

The table gives every target of the Wicker-TGE statement of work against the
latest measured figure and the run that made it. Run numbers refer to the
table in [runs/runs.rst](runs/runs.rst).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput, sustained | 530.0 M descriptors/s | 530.2 (bench run `workload`) | R1 |
| Through-bus latency | exactly 2 cycles | 2, checked every cycle of every bench run | R1 |
| Pop to reinsertion | at most 15 cycles | 12 (RTL assertions), next pop of the stream 14 | R1 |
| Setup at SS, 943 ps, placed | WNS -47 ps or better | +22.0 ps, TNS 0 (ideal clocks, scan flops, clock gates, 5% OCV) | R5 |
| Hold at FF | no violation | not run (clock tree comes with the first full pass) | |
| Cells | about 50,000 placed | 54,890 placed, of which 9,940 scan-input ties that leave with stitching | R3, R5 |
| SLVT share | at most 32% | 9.3% | R5 |
| Register fanout | at most 24 loads | set in the SDC, repaired by placement; not yet measured by a script of the project | |
| Event-pipeline stage balance | within 95 ps | about 300 ps (76.5 to 378.0 ps), open | R5 |
| Outline | 3:2, long side east-west, 54% | core 184.68 x 123.12 um, die 189.00 x 127.44 um, 53.3% placed | R5 |
| Signal layers | M1 to M7 | held in the flow settings and by the floorplan check | R5 |
| Static IR drop | 3% per rail | not run (first full pass) | |
| Sign-off | SIGNOFF PASS | not signed off; see signoff/pending | |

## Status

Figures come from commit c6a9668 (runs R2 and R5) and a88f907 (R1); the
RTL has not changed since 67da881.

Closed: specification, interface and review table; reference
model; full RTL at `STREAMS` = 256 with all seven macros and their own
simulation models; the self-checking testbench (10 runs, all passing, 5 s of
simulation); unit benches of the heap, event pipeline, control and ring, and a
chained-engine ring bench; constraints for the `func` and `shift` modes; the
flow from synthesis to a placed database with scan-capable flops and clock
gates; CI.

Open, each in signoff/pending with its figure: the mutant bar (25 of 30
caught against 26, with the reason no port-level test reaches each
survivor), the event-pipeline stage balance (about 300 ps against 95 ps),
one slew miss after placement, and hold, which is repaired with the clock
trees. Scan stitching, clock trees, routing, GDS and the full sign-off run
are the next pass. The design is not signed off.

## Tools

| Tool | Use |
|---|---|
| `signoff` (installed on the machine) | the project's sign-off; only SIGNOFF PASS is signed off |
| Yosys 0.69 with read_slang | synthesis |
| OpenROAD 26Q2, OpenSTA | floorplan, power grid, placement, timing |
| Verilator 5.046 | testbench and unit benches |
| Python 3 with docutils | document check |
| ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`) | cells, fakeram and fakeregfile views, used where they lie |

## Use

    make place            # synthesis, scan flops, floorplan, macros, pins, taps, grid, placement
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
| tests/ | unit benches, chained-ring bench, CI scripts |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, and their settings |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table, run records, layout picture and report excerpts |
