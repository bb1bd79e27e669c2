# Shelf-ACQ

Shelf-ACQ is the segmented acquisition and search block of one channel of a four-channel scope ASIC.
It takes four mesochronous 32-bit lanes from the channel's PHYs, aligns them on frame markers into
16 samples per core cycle (1.25 GS/s at 78.125 MHz), stores them in up to 32 segments in eight
512x32 SRAM banks, searches closed segments for a 16-offset window pattern while it writes min/max
display columns into two 256x32 banks, and streams samples or display records on a 128-bit
valid/ready port. It is one flat level, `shelf_acq`, in sky130hd (`sky130_fd_sc_hd`) with ten
sky130 SRAM macros, taken through OpenROAD-flow-scripts to GDS.

![Routed design](doc/images/routed.png)

The picture is the routed design after the ECO of run R12 (metals and macro outlines, `make picture`): the eight
banks in two columns by four rows with their facing channels, the lane buffers on the west edge,
the pattern-match array and the two display banks in the east region, readout and registers by the
east pins.

## Status

The design is **not signed off**. The closing run R12 (`make signoff` from a clean checkout: flow
at commit `1566c8b`, ECO, sign-off run, views and own checks at `ff3b0aa` and `a107790`;
`runs/r12_r13.rst`) meets setup and hold in both modes at ss, tt and ff for the first time since
R08 (+0.092 ns of setup at ss, +0.079 ns of hold at ff), with gate-level simulation, equivalence,
crossings, routing, antennas, IR drop, DRC and LVS passing and mutants at 27 of 30. Its sign-off run
ended in SIGNOFF FAIL only because the setup and hold rows of the pending list had nothing left
under them (they are removed since). Three misses stay open in `signoff/pending`, each with its
figure and cause:

* clock-pin slew at tt, 171.9 ps on 14 pins of one core leaf net against 150 ps; the tree change
  made after R12 gave 143.5 ps with no pin over on the routed tree trial R13, not yet signed off;
* slew and capacitance at ss, 180 and 3 pins over, on a few repeater nets that the antenna repair
  loaded with 24 to 46 diodes each;
* `core_clk` insertion, 4.309 ns at ss against 3.5 ns (skew 0.680 ns, within 0.7 ns), after the
  three attempts of runs R05, R09 and R11.

Release 1.0 is not made: the sign-off's release bar admits no open item, and three are open. The
views of R12 are built and read back (`make views views-check model-check model-check-shift`,
all passing) and stand as the hand-off candidate of commit `a107790`.

![Core clock tree](doc/images/core_clk_tree.png)

| target | specification | measured | run |
|---|---|---|---|
| period, both modes | 12.8 ns at ss_100C_1v60 with 5% OCV | setup slack +0.092 ns at ss (func), +0.602 ns (shift) | R12 sign-off |
| hold | no violation | +0.079 ns at ff, +0.153 ns at tt | R12 sign-off |
| slew and capacitance | Liberty's and the SDC's limits | 180 and 3 pins over at ss (miss) | R12 sign-off |
| clock tree, lanes | insertion 3.0 ns, skew 0.5 ns | at most 2.211 and 0.196 ns at ss | R12, `make clock-tree` |
| clock tree, core | insertion 3.5 ns, skew 0.7 ns | 4.309 ns (miss) and 0.680 ns at ss, 1.555 and 0.213 at ff | R12, `make clock-tree` |
| clock pins and port registers | 150 ps at tt, port registers near the mean | 171.9 ps on 14 pins (miss); port skew pass | R12 sign-off |
| Gray bus delay and spread | 6.4 ns and 1.0 ns | at most 1.131 and 0.848 ns at ss | R12, `make gray-bus` |
| SRAM input slew | 0.25 ns at both corners (estimate) | 0.123 ns at ss, 0.054 ns at ff | R12, `make sram-pins` |
| static IR drop | 3% per rail | pass, at 130.4 mW | R12 sign-off |
| routing, antennas, DRC, LVS | clean | pass | R12 sign-off |
| utilization | no limit set | 50.61% | R12, `make utilization` |
| instances | about 37,000 (PATTERN_LENGTH 8 to 16) | 46,861 cells after synthesis at 8 | R12 sign-off |
| testbench | 90% lines and branches; mutants 85% and 70% | pass; 27 of 30 | R12 sign-off |
| scan shift, four-state reset, fixed latencies | pass | pass, and every -bad twin refused its damaged input | R12, own checks |

The figures come from the runs recorded in `runs/` (R12 as above; R11 at `e6f74fb`, R08 at
`a480b56`); the table of runs is `runs/runs.rst`, and the clock tree and Gray bus figures are also
in `doc/clock_and_gray_figures.rst`, which `make backend-report` writes from the measurement logs, and the timing model's check of R12
in `doc/model_check_figures.rst` (`make model-report`). The design is
one flat level, so flat timing is the sign-off's own timing check. The SRAMs have a typical timing
view only, so every path through them is an estimate; readout reads on port 0 use a half-cycle
capture that rests on that view (review rows R7 and C1).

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
