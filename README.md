# Shelf-ACQ

Shelf-ACQ is the segmented acquisition and search block of one channel of a four-channel scope ASIC.
It takes four mesochronous 32-bit lanes from the channel's PHYs, aligns them on frame markers into
16 samples per core cycle (1.25 GS/s at 78.125 MHz), stores them in up to 32 segments in eight
512x32 SRAM banks, searches closed segments for a 16-offset window pattern while it writes min/max
display columns into two 256x32 banks, and streams samples or display records on a 128-bit
valid/ready port. It is one flat level, `shelf_acq`, in sky130hd (`sky130_fd_sc_hd`) with ten
sky130 SRAM macros, taken through OpenROAD-flow-scripts to GDS.

![Routed design](doc/images/routed.png)

The picture is the routed design of release 1.2 (run R28, `make picture`; metals and macro outlines): the eight
banks in two columns by four rows with their facing channels, the lane buffers on the west edge,
the pattern-match array and the two display banks in the east region, readout and registers by the
east pins.

## Status

**The design is not signed off against all of its targets, in release 1.2 or in release 1.3.** By
the project's own rule a release is signed off only when `signoff run` ends in SIGNOFF PASS and every
own check passes. The own clock-tree check fails on one figure in release 1.2: the `core_clk`
insertion is 3.976 ns at ss against the specification's 3.5 ns (run R28; the same in run R33).
Release 1.3 is not released and has no tag: its closing run R43 ends in SIGNOFF OPEN, since the
goal on nets routed again is missed (3,037 against the specification's 3,000), and its own
clock-tree check misses the same listed `core_clk` insertion as release 1.2 (3.976 ns).

**Release 1.3** (the trigger holdoff, `ACQ_HOLDOFF`, made as a functional ECO on release 1.2's
routed database; interface notes and the specification's trigger holdoff ECO section) was built by
its closing run R43 (record *R43* in `runs/`): `make holdoff-signoff SIGNOFF_FLAGS=--record
NUM_CORES=12` in a clean checkout of `3dd610e` over the build folder of run R42, whose stages up to
the ECO's first repair were reused (R42 built them from an empty build folder at `00c9c4e`; their
inputs did not change), and whose antenna stage, second repair stage, second antenna stage, GDS,
sign-off, views and own checks ran afresh. Its sign-off passes 29 checks and leaves `goals` open
on nets routed again alone (an open `shelf_acq-holdoff:` row in `signoff/pending`): setup and hold
are met in both modes at ss, tt and ff, no pin is over slew or capacitance, and `equiv` (with the
patched netlist), `frozen`, `rtl`, routing, antennas, DRC, LVS, IR drop, the bench, coverage,
mutants and gate-level simulation pass. `signoff run signoff/shelf_acq_holdoff.toml --release` on
the same database passes 30 checks, the record's 18 figures among them, and fails on `goals` alone
(SIGNOFF FAIL), since the release bars leave no row open. The hand-off views (`make VARIANT=holdoff
views`, into `build/flow/holdoff/views`) and the three generated reports in `doc/holdoff/`
(`make VARIANT=holdoff backend-report model-report integration-report REPORT_RUN=R43
REPORT_COMMIT=3dd610e REPORT_SIGNOFF=build/signoff/shelf_acq-holdoff`, copied there from the files
that the targets write in `doc/`, which stay release 1.2's) come from R43's database.

| target | specification | measured | run |
|---|---|---|---|
| period, both modes | 12.8 ns at ss_100C_1v60 with 5% OCV | setup slack +0.294 ns at ss (func), +0.515 ns (shift) | R43 sign-off |
| hold | no violation | +0.073 ns at ff | R43 sign-off |
| slew and capacitance | Liberty's and the SDC's limits | no pin over at any corner, both modes | R43 sign-off |
| cells added, removed, moved | at most 1,800, 1,400 and 0 (the specification's estimate) | 946 (and 47 antenna diodes), 354, 0; 12 resized in place | R43 sign-off |
| nets routed again | at most 3,000 (the specification's estimate) | 3,037 (miss) | R43 sign-off |
| clock tree, core | insertion 3.5 ns, skew 0.7 ns | 3.976 ns (miss, as release 1.2) and 0.641 ns at ss | R43, `make VARIANT=holdoff clock-tree` |
| scan chains | every chain shifts | chain 6 993 to 1,025 flops with the 32 new ones; all 12 shift in both modes | R43, `make VARIANT=holdoff scan-shift` |
| own checks | pass | Gray bus, SRAM pins, utilization (50.92%), scan shift, four-state reset, fixed latencies, views and model checks pass; every `-bad` twin refused its damaged input | R43, `make VARIANT=holdoff own-checks` |

Since trial R38 (record *R35 and R36*) the ECO repairs on the global router's estimate of the
patch's nets, which sees the detours that the crowded patch area forces; it holds the clock
network in every repair; every stage routes again each net whose pins changed; and the repair
after the route reads the kit's extraction rules for each corner (review rows H6 and H19). Since
run R41 the routing and repair stages route by the held route, which keeps every other net's wires
(review row H20): nets routed again fell from R40's 3,180 to R43's 3,037, and the core skew, which
R40 missed by 1 ps, is met again. Since R43 the repair stage runs a second time after the antenna
stage (review row H21): in run R42, which had no such stage, the antenna stage's free route took
one net from 108 um to 863 um and sign-off failed on setup (-3.121 ns) and capacitance. What is
left of the nets routed again is mostly the routing stage's (2,821 new, removed or changed nets by an own count by wire length,
which sees fewer than sign-off) and the first antenna stage's free route (60); the held route in
the antenna stage did worse (run R44, stopped).

![Trigger holdoff patch](doc/images/holdoff_patch.png)

The picture (`make holdoff-picture`, run R43) shows the patch on the die: its 993 new cells (946
and 47 antenna diodes) in red, the 354 removed cells and 61 antenna diodes of release 1.2 in blue, by
`segment_ctrl` between the bank block and display banks 0 and 1, with the macros' outlines.

**Release 1.2 is commit `8d57e6e`** (tag `v1.2`). Its closing run R28, one
`make signoff SIGNOFF_FLAGS=--record NUM_CORES=12` from a clean checkout of that commit with an
empty build folder (2 h 41 min on 12 threads; its record, *R21 to R28*, is in `runs/`), ends in
**SIGNOFF PASS** (29 checks passed; `record` is not applicable to the run that writes the record),
and `signoff run signoff/shelf_acq.toml --release` on the same database passes the release bars too
(SIGNOFF PASS, 30 checks passed). Setup and hold are met in both modes at ss, tt and ff (+0.230 ns
of setup at ss, +0.073 ns of hold at ff), no pin is over slew or capacitance at any corner, and
routing, antennas, DRC, LVS, IR drop, gate-level simulation, equivalence and mutants pass. The
hand-off views are built from that database by `make views` and read back by the project's own
checks, and every timing model is pessimistic or within 50 ps of the block on every port group when
read as the integration notes say. Release 1.2 stays buildable from its tag, and from any later
commit, since the holdoff changes only patched copies in the build folder.

The project's own clock-tree check fails on one figure, open in `signoff/pending` and below:

* `core_clk` insertion is 3.976 ns at ss against 3.5 ns (R20: 4.265 ns), after four attempts: runs
  R05, R09 and R11, and the shallower tree of runs R21 to R29, whose budget and trials are in the
  specification's clock section. Six stages after the port at 0.65 to 0.94 ns each set it. The port
  budgets count from the mean arrival, so the top must allow for that insertion.

The core skew is met (0.649 ns at ss against 0.7 ns). Release 1.2 also puts `buf_4` port buffers in
place of the delay cells that port buffering chose before (specification, port buffers), and makes
the flow's own global route hold the clock trunk on met3 and met4 as the ECO does.

![Core clock tree](doc/images/core_clk_tree.png)

| target | specification | measured | run |
|---|---|---|---|
| period, both modes | 12.8 ns at ss_100C_1v60 with 5% OCV | setup slack +0.230 ns at ss (func), +0.515 ns (shift) | R28 sign-off |
| hold | no violation | +0.073 ns at ff, +0.163 ns at tt | R28 sign-off |
| slew and capacitance | Liberty's and the SDC's limits | no pin over at any corner, both modes | R28 sign-off |
| clock tree, lanes | insertion 3.0 ns, skew 0.5 ns | at most 2.190 and 0.277 ns at ss | R28, `make clock-tree` |
| clock tree, core | insertion 3.5 ns, skew 0.7 ns | 3.976 ns (miss) and 0.649 ns at ss, 1.452 and 0.244 at ff | R28, `make clock-tree` |
| clock pins and port registers | 150 ps at tt, port registers within 0.5 ns of the mean | 136.5 ps, no pin over; port registers at most 0.392 ns | R28 sign-off and `make clock-tree` |
| Gray bus delay and spread | 6.4 ns and 1.0 ns | at most 1.157 and 0.777 ns at ss | R28, `make gray-bus` |
| SRAM input slew | 0.25 ns at both corners (estimate) | 0.125 ns at ss, 0.055 ns at ff | R28, `make sram-pins` |
| static IR drop | 3% per rail | 0.21% (3.78 mV), at 133.6 mW | R28 sign-off |
| routing, antennas, DRC, LVS | clean | clean: 0 router violations, 0 DRC violations (236 KLayout rules), LVS match | R28 sign-off |
| utilization | no limit in the specification | 50.85% (the project's check allows 70%) | R28, `make utilization` |
| instances | about 37,000 (PATTERN_LENGTH 8 to 16) | 46,861 cells after synthesis at 8; 63,852 placed | R28 sign-off |
| testbench | 90% lines and branches; mutants 85% and 70% | 100% and 100%; 27 of 30 (90%) and 20 of 20 | R28 sign-off |
| timing models | pessimistic or within 50 ps of the block (read with the SDC's derates) | every port group, both modes, ss, tt and ff | R28, `make model-check` |
| scan shift, four-state reset, fixed latencies | pass | pass (scan shift, four-state reset, fixed latencies, views and model checks); every -bad twin refused its damaged input | R28, own checks |

The figures come from the runs recorded in `runs/` (R28 at `8d57e6e`; R20 at `bba6940`; R17 at
`3ad9ccb`; R16 the same ECO on R14's database; R14 at `cfee43b` and `45e84ef`, R12 at `a107790`, R08
at `a480b56`); the table of runs is `runs/runs.rst`. The clock tree and Gray bus figures are also in
`doc/clock_and_gray_figures.rst` (`make backend-report`), the timing model's check in
`doc/model_check_figures.rst` (`make model-report`), and the clock arrivals, scan chains, abstract
and timing exceptions in `doc/clock_arrivals_and_exceptions.rst` (`make integration-report`), each
written from the run's own logs. The design is one flat level, so flat timing is the sign-off's own
timing check. The SRAMs have a typical timing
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
| `make model-check`, `make model-check-shift`, `make model-check-bad` | the timing models against the block, and the check's refusal of an optimistic model |
| `make backend-report model-report integration-report` | the reports in `doc/` from a run's logs (`REPORT_RUN`, `REPORT_COMMIT`); `integration-report-bad` shows that report refusing damaged logs |
| `make holdoff-src`, `make holdoff-synth`, `make holdoff-bench` | release 1.3: the frozen sources patched with `eco/*.patch` into `build/holdoff/src`, their synthesis with the flow's settings, and the patched design's bench |
| `make holdoff-eco` | release 1.3: the trigger holdoff ECO on release 1.2's routed database (matching, edit, route, repair after the route, antennas, a second repair and a second antenna stage), then fill and GDS, into the `holdoff` variant; `HOLDOFF_ANTENNA_ROUTE=held` routes the antenna stages' nets by the held route instead of the free route |
| `make holdoff-match-bad` | release 1.3: the cut check of `eco/holdoff_match.py` (every cut joins nets of one simulated signature), seen to fail on a cut pointed at another net; `make holdoff-signoff` runs it too |
| `make holdoff-held-bad` | release 1.3: the held route's copy check (each routed net's wires copied into the live database equal the source's shapes and patches), seen to fail on a copy whose points are moved by one database unit; `make holdoff-signoff` runs it too |
| `make holdoff-signoff` | release 1.3: the ECO, its whole sign-off run (`signoff/shelf_acq_holdoff.toml`), its views and the own checks on its database |
| `make VARIANT=holdoff views own-checks ...` | the views, own checks, pictures and reports of the `holdoff` variant, in `build/flow/holdoff` |
| `make holdoff-picture`, `make holdoff-frozen-table` | the picture of the patch's cells, and the sign-off's `[frozen]` table from a run's removed cells |
| `make ci` | the test command |

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on release 1.2's configuration
(`signoff/shelf_acq.toml`) and on release 1.3's patched copy (`signoff/shelf_acq_holdoff.toml`),
the flow through global placement (failing on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply pin), `signoff run --early` on the placed
database, and the floorplan check on a good and a damaged database.

Thread counts are pinned. The Makefile's default is 12 threads (`NUM_CORES`), the count of the
release runs, since detailed routing and the ECOs repeat exactly only at the same count; placement
was shown to repeat across 4 and 12 threads (bit-identical placed databases). CI runs at 8 threads
(`.ci/run`), since it stops after global placement. The commands that repeat a release's figures
are:

| release | from a clean checkout of | command |
|---|---|---|
| 1.2 | `v1.2` (`8d57e6e`), empty build folder | `make signoff SIGNOFF_FLAGS=--record NUM_CORES=12` |
| 1.3 (not released: SIGNOFF OPEN; closing run R40) | `286b82b`, over release 1.2's build folder | `make holdoff-signoff SIGNOFF_FLAGS=--record NUM_CORES=12` |
| 1.3 (not released: SIGNOFF FAIL; closing run R42, the held route) | `00c9c4e`, empty build folder | `make holdoff-signoff SIGNOFF_FLAGS=--record NUM_CORES=12` |
| 1.3 (not released: SIGNOFF OPEN; closing run R43, a repair after the antenna stage) | `3dd610e`, over R42's build folder | `make holdoff-signoff SIGNOFF_FLAGS=--record NUM_CORES=12` |

The holdoff ECO's detailed route gave the same violation counts pass for pass at 6 threads (trial
R32b) and at 12 (the first attempt of R33, at `ec50976`, with the same edit stage): all 17 passes
to none, and the first six passes of the antenna stage's route, where that attempt was stopped.
Whether the databases are identical was not compared. At one count, 12 threads, the closing attempt
R36 repeated trial R35b's edit stage figure for figure and its detailed route violation count for
violation count through the 15 passes that it ran, and the closing run R40 repeated trials R39 and
R39b the same way: the edit stage's figures, the routing stage's 10 passes, the repair stage's
figures and its sign-off figures (R39b's partial sign-off: setup +0.150 ns at ss, 940 cells added,
3,180 nets routed again).

The full flow, the ECO, the whole sign-off run, the views and the own checks are run with `make signoff`, which took
2 h 41 min on 12 threads in run R28 from an empty build folder (detailed routing 44 minutes, the ECO
53, sign-off beside the views and own checks 42; R17 took 4 h 05 min on 8 threads). Every make
first runs `scripts/restamp.py`, which gives each committed file whose content the build folder has
already seen that build's modification time back (a manifest in `build/flow`), so that over a kept
build folder a fresh checkout redoes only the stages that its changes reach: 2 h 02 min in run R20,
where only the ECO's script had changed.
