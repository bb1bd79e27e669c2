# Shelf-ACQ

Shelf-ACQ is the segmented acquisition and search block of one channel of a four-channel scope ASIC.
It takes four mesochronous 32-bit lanes from the channel's PHYs, aligns them on frame markers into
16 samples per core cycle (1.25 GS/s at 78.125 MHz), stores them in up to 32 segments in eight
512x32 SRAM banks, searches closed segments for a 16-offset window pattern while it writes min/max
display columns into two 256x32 banks, and streams samples or display records on a 128-bit
valid/ready port. It is one flat level, `shelf_acq`, in sky130hd (`sky130_fd_sc_hd`) with ten
sky130 SRAM macros, taken through OpenROAD-flow-scripts to GDS.

![Routed design](doc/images/routed.png)

The picture is the routed design after the ECO of run R08 (metals and macro outlines): the eight
banks in two columns by four rows with their facing channels, the lane buffers on the west edge,
the pattern-match array and the two display banks in the east region, readout and registers by the
east pins.

## Status

The design is **not signed off**. It is routed to GDS at full size, closed by a scripted ECO on the
routed database, and has been through two whole sign-off runs in both modes at the slow, typical
and fast corners (R06 before the ECO, R08 after it). In R08 every check passes except two, which
stay open in `signoff/pending` with their figures: slew and capacitance (532 and 28 pins over at
ss, left by the ECO's new antenna diodes and repeaters) and the core clock tree's pin slew and
port-register skew. The mutant score (83% against 85%) is open too. Setup and hold are met in both
modes at all corners, and gate-level simulation, equivalence, crossings, routing, antennas, IR drop,
DRC and LVS pass. The run itself ended in SIGNOFF FAIL only because the pending list still held
rows for slack and antennas, which R08 closed; those rows are now removed. The RTL is frozen (`runs/rtl_freeze.rst`).

| target | specification | measured | run |
|---|---|---|---|
| period, both modes | 12.8 ns at ss_100C_1v60 with 5% OCV | setup slack +0.111 ns (R06 before the ECO: -0.267 ns) | R08 sign-off |
| hold | no violation at ff_n40C_1v95 | +0.040 ns (R06: -0.037 ns) | R08 sign-off |
| slew and capacitance | Liberty's and the SDC's limits | 532 pins over slew, 28 over capacitance at ss (miss) | R08 sign-off |
| clock tree, lanes | insertion 3.0 ns, skew 0.5 ns | at most 2.213 and 0.259 ns at ss | R08, `make clock-tree` |
| clock tree, core | insertion 3.5 ns, skew 0.7 ns | 6.850 and 2.576 ns at ss (miss) | R08, `make clock-tree` |
| clock pins and port registers | 150 ps slew at tt, port registers within 0.5 ns of the mean | 623 ps, 1.152 ns at ss (miss) | R08 sign-off |
| Gray bus delay and spread | 6.4 ns and 1.0 ns at both corners | at most 1.118 ns and 0.893 ns at ss | R08, `make gray-bus` |
| SRAM address and mask slew | 0.04 ns in the view, held to 1.5 ns | 2.821 ns at ss, an estimate (miss) | R08, `make sram-pins` |
| throughput | 16 samples a cycle | 16 (`bench_acq_samples_per_cycle`) | R08 sign-off |
| full-record search | just over 1,024 cycles (goal at most 1,056) | 1,035 (`bench_search_record_cycles`) | R08 sign-off |
| deskew output to SRAM write | at most 5 cycles | 4 cycles on all 688 paths | R08, `make fixed-latency` |
| trigger port to segment record | at most 3 cycles | 3 cycles on all 1,920 paths | R08, `make fixed-latency` |
| static IR drop | 3% per rail, fed at the met5 stripe ends | 0.16% (2.9 mV) at 103.6 mW | R08 sign-off |
| routing, antennas, DRC, LVS | clean | 0 router violations, 0 antenna nets, 0 DRC, LVS pass | R08 sign-off |
| outline | 1.3:1 at 45% starting utilization | 2977 x 2288 um core, 1.301:1, 45.1% | R06 |
| utilization | no limit set | 49.8% after the ECO | R08, `make utilization` |
| instances | about 37,000 (PATTERN_LENGTH 8 to 16) | 46,861 cells after synthesis at PATTERN_LENGTH 8 | R08 sign-off |
| testbench | 90% lines and branches; mutants 85% and 70% | 100% and 100%; 83% (open) and 100% | R08 sign-off |
| scan shift, four-state reset | every chain shifts; no control output unknown | pass, all twelve chains; pass | R08, own checks |

The figures come from the runs recorded in `runs/` (R08 at commit `a480b56`); the table of runs is
`runs/runs.rst`, and the clock tree and Gray bus figures are also in
`doc/clock_and_gray_figures.rst`, which `make backend-report` writes from the measurement logs.
The design is one flat level, so flat timing is the sign-off's own timing check. The SRAMs have a
typical timing view only, so every path through them is an estimate; readout reads on port 0 use
a half-cycle capture that rests on that view (review rows R7 and C1), with 0.114 ns of setup slack
at ss after the ECO.

The checks that the sign-off command does not make are the project's own: the clock tree, Gray bus,
SRAM pin and utilization measurements, the scan shift simulation, the four-state reset check and
the fixed latencies. Each has a `-bad` target that shows it failing on a damaged input.

## Tools

The project needs, as installed on the build machine: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, the sky130A kit
with `sky130_fd_sc_hd` and `sky130_sram_macros` (`$PDK_ROOT`), and the `signoff` command, which is
the project's sign-off. Only a `signoff run` that ends in SIGNOFF PASS signs the design off.

## Use

| command | what it does |
|---|---|
| `make bench` | design rules and the twelve testbench runs on the RTL |
| `make synth`, `make floorplan`, `make place` | the flow by stage into `build/flow`; each stage keeps its database |
| `make cts`, `make grt`, `make route`, `make gds` | the later stages, each restartable |
| `make eco` | slew, capacitance and timing repair on the routed database, into the `eco` variant |
| `make views` | hand-off views: GDS, LEF, netlist, SDC per mode, Liberty and SPEF per corner |
| `make signoff` | everything from a clean checkout, the whole sign-off run and the own checks |
| `make early` | the early sign-off (constraints and taps) on the placed database |
| `make check-floorplan`, `make check-floorplan-bad` | the floorplan check, and its refusal of a damaged floorplan |
| `make route-trial` | a global route of an earlier database, to judge a floorplan or placement change |
| `make clock-tree gray-bus sram-pins utilization` | the project's own figures, `MEASURE_STAGE` picks the database |
| `make scan-shift four-state-reset fixed-latency` | the project's own simulations and latency count |
| `make ci` | the test command |

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/shelf_acq.toml --only lock,design,bench,coverage,mutants`, the flow through
global placement (failing on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply pin), `signoff run --early` on the placed database, and the
floorplan check on a good and a damaged database. Thread counts are pinned at 8. The full flow and
the whole sign-off run take about two hours on 12 threads and are run with `make signoff`.
