# Shelf-ACQ

Shelf-ACQ is the segmented acquisition and search block of one channel of a four-channel scope ASIC.
It takes four mesochronous 32-bit lanes from the channel's PHYs, aligns them on frame markers into
16 samples per core cycle (1.25 GS/s at 78.125 MHz), stores them in up to 32 segments in eight
512x32 SRAM banks, searches closed segments for a 16-offset window pattern while it writes min/max
display columns into two 256x32 banks, and streams samples or display records on a 128-bit
valid/ready port. It is one flat level, `shelf_acq`, in sky130hd (`sky130_fd_sc_hd`) with ten
sky130 SRAM macros, taken through OpenROAD-flow-scripts to GDS.

![Routed design](doc/images/routed.png)

The picture is the routed design of release 1.4 (run R48, `make picture`; metals and macro outlines): the eight
banks in two columns by four rows with their facing channels, the lane buffers on the west edge,
the pattern-match array and the two display banks in the east region, readout and registers by the
east pins.

## Status

**Release 1.4 is tag `v1.4` and passes sign-off; like every release, it misses one target of its
own, the `core_clk` insertion.** By the project's own rule a release is signed off only when
`signoff run` ends in SIGNOFF PASS and every own check passes. Release 1.4's closing run R48 ends
in SIGNOFF PASS (29 checks passed), and `signoff run signoff/shelf_acq.toml --release` on the same
database ends in SIGNOFF PASS too (30 checks passed, the record's 18 figures among
them). Its own clock-tree check fails on the listed `core_clk` insertion alone: 3.902 ns at ss
against the specification's 3.5 ns, with the core skew met (0.655 ns at ss against 0.7 ns). Every
other own check passes. By that rule no release is signed off against all of its targets; the
insertion stays listed in `signoff/pending` as unmet.

**Release 1.4** is release 1.3's design with two faults at the reopen and record ports mended
(design review, rows P4 and P5). A reopen pulse counts by memory range, so an `ARM` with fewer,
larger segments flags a segment readout or a search of every earlier segment whose range its new
segments overlap. The segment-size code reaches the search engine and readout registered with the
records, so a search that takes an old record in the cycle after an `ARM` scans it in its own
layout. The bench holds both (`reopen_arm`, steps `reopen_fewer`, `reopen_more` and `arm_edge`).
The design is laid out afresh by the full flow: run R48 (record *R48* in `runs/`), `make eco
NUM_CORES=12` in a clean clone of `b4a57ba` with an empty build folder, whose touch-up stage takes
out the `core_clk` padding that routing did not need (55 cells) and repairs hold after it, then
`make signoff SIGNOFF_FLAGS=--record NUM_CORES=12` at `831f7ea` over that build folder (its later
changes reach only documents and a bench comment). Setup and hold are met in both modes at ss, tt
and ff, no pin is over slew or capacitance at any corner, and routing, antennas, DRC, LVS, IR
drop, equivalence, the RTL check, the bench, coverage, mutants and gate-level simulation pass. The
hand-off views (`make views`) and the three generated reports in `doc/` come from R48's database.

**Release 1.3** (tag `v1.3`, RTL of `bf72836`, closing run R46 at `70cbf78`) has those two
faults: a segment readout is not flagged OVERWRITTEN when an `ARM` with fewer, larger segments
writes over its words, and a search that takes an old record in the cycle after an `ARM` into more
segments can write a wrong result without a flag. It stays buildable from its tag.

| target | specification | measured | run |
|---|---|---|---|
| period, both modes | 12.8 ns at ss_100C_1v60 with 5% OCV | setup slack +0.065 ns at ss (func), +0.589 ns (shift) | R48 sign-off |
| hold | no violation | +0.102 ns at ff, +0.167 ns at tt | R48 sign-off |
| slew and capacitance | Liberty's and the SDC's limits | no pin over at ss, tt or ff in either mode | R48 sign-off |
| clock pins | 150 ps at tt | 134.5 ps (`search_fetch/range_first[4]`), 0 of 10,369 pins over | R48 sign-off and `make clock-tree` |
| clock tree, lanes | insertion 3.0 ns, skew 0.5 ns | at most 2.211 and 0.251 ns at ss | R48, `make clock-tree` |
| clock tree, core | insertion 3.5 ns, skew 0.7 ns | 3.902 ns (**miss**, listed) and 0.655 ns at ss, 1.415 and 0.206 ns at ff | R48, `make clock-tree` |
| Gray bus delay and spread | 6.4 ns and 1.0 ns | at most 1.162 and 0.787 ns at ss | R48, `make gray-bus` |
| SRAM input slew | 0.25 ns at both corners (estimate) | 0.119 ns at ss, 0.052 ns at ff | R48, `make sram-pins` |
| static IR drop | 3% per rail | 0.21% (3.78 mV), at 133.0 mW | R48 sign-off |
| routing, antennas, DRC, LVS | clean | clean | R48 sign-off |
| utilization | no limit in the specification | 50.77% (the project's check allows 70%) | R48, `make utilization` |
| instances | about 37,000 (PATTERN_LENGTH 8 to 16) | 47,652 cells after synthesis at 8 | R48 sign-off |
| testbench | 90% lines and branches; mutants 85% and 70% | 100% and 100%; 27 of 30 (90%) and 20 of 20 | R48 sign-off |
| timing models | pessimistic or within 50 ps of the block (read with the SDC's derates) | every port group, both modes, ss, tt and ff | R48, `make model-check` |
| scan shift, four-state reset, fixed latencies | pass | pass (scan shift, four-state reset, fixed latencies, views and model checks); every -bad twin refused its damaged input | R48, own checks |

![Core clock tree](doc/images/core_clk_tree.png)

The picture is R48's `core_clk` tree (`make clock-picture`).

The earlier attempt at release 1.3, the trigger holdoff made as a functional ECO on release 1.2's
routed database, is not part of the build or of CI. Its scripts, patches and sign-off
configuration stay in `eco/` and `signoff/shelf_acq_holdoff*.toml`, and run at commit `e8843b8`
(`make holdoff-signoff SIGNOFF_FLAGS=--record NUM_CORES=12` over release 1.2's build folder). Its
closing run R43 ended in SIGNOFF OPEN on the ECO's goal on nets routed again (3,037 against 3,000),
and it was never released.

**Release 1.2 is commit `8d57e6e`** (tag `v1.2`). Its closing run R28, one
`make signoff SIGNOFF_FLAGS=--record NUM_CORES=12` from a clean checkout of that commit with an
empty build folder (2 h 41 min on 12 threads; its record, *R21 to R28*, is in `runs/`), ends in
**SIGNOFF PASS** (29 checks passed; `record` is not applicable to the run that writes the record),
and `signoff run signoff/shelf_acq.toml --release` on the same database passes the release bars too
(SIGNOFF PASS, 30 checks passed). Setup and hold are met in both modes at ss, tt and ff (+0.230 ns
of setup at ss, +0.073 ns of hold at ff), no pin is over slew or capacitance at any corner, and
routing, antennas, DRC, LVS, IR drop, gate-level simulation, equivalence and mutants pass. The
project's own clock-tree check fails on one figure: the `core_clk` insertion is 3.976 ns at ss
against 3.5 ns (R20: 4.265 ns), after four attempts (runs R05, R09 and R11, and the shallower tree
of runs R21 to R29, whose budget and trials are in the specification's clock section). Six stages
after the port at 0.65 to 0.94 ns each set it. The port budgets count from the mean arrival, so the
top must allow for that insertion. Release 1.2 stays buildable from its tag.

The figures come from the runs recorded in `runs/` (R48 at `b4a57ba` and `831f7ea` for release 1.4,
repeated by R49; R46, over R45's stages, for release 1.3; R28 at `8d57e6e` for
release 1.2; R20 at `bba6940`; R17 at `3ad9ccb`; R14 at `cfee43b` and `45e84ef`, R12 at `a107790`,
R08 at `a480b56`); the table of runs is `runs/runs.rst`. The clock tree and Gray bus figures are
also in `doc/clock_and_gray_figures.rst` (`make backend-report`), the timing model's check in
`doc/model_check_figures.rst` (`make model-report`), and the clock arrivals, scan chains, abstract
and timing exceptions in `doc/clock_arrivals_and_exceptions.rst` (`make integration-report`), each
written from the run's own logs. The design is one flat level, so flat timing is the sign-off's own
timing check. The SRAMs have a typical timing view only, so every path through them is an
estimate; readout reads on port 0 use a half-cycle capture that rests on that view (review rows R7
and C1).

The checks that the sign-off command does not make are the project's own: the clock tree, Gray bus,
SRAM pin and utilization measurements, the scan shift simulation, the four-state reset check and
the fixed latencies. Each has a `-bad` target that shows it failing on a damaged input.

`make signoff` and `make own-checks` run every own check and `-bad` twin with its output in a log
of its own (`build/flow/own_checks/`), print one line as each ends, and then judge them
(`scripts/own_checks.py`): a check that exits 0 passes; one that fails only on an item listed in
`signoff/own_misses`, whose row in `signoff/pending` gives its figure and reason, is OPEN and is
printed with the figures of its FAIL lines; anything else, a crash or a missing log among them,
fails. `make signoff` ends with the sign-off run's verdict line and the own checks' verdict, and
exits 0 only when the views were made, the sign-off run ends in SIGNOFF PASS or OPEN and the own
checks' verdict is PASS or OPEN. The only listed miss is the `core_clk` insertion (`clock-tree`).
An exit 0 is therefore not a sign-off against every target: that needs SIGNOFF PASS and OWN CHECKS
PASS. Run R49 (`make signoff NUM_CORES=12` at `199ec33` over release 1.4's layout made again from
an empty build folder) ends in SIGNOFF PASS and in OWN CHECKS OPEN: 20 passed, and `clock-tree`
open on `FAIL core_clk insertion: 3.902 ns at slow, limit 3.50`; make exits 0.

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
| `make eco` | slew, capacitance and timing repair on the routed database, then a touch-up stage on its extraction at ss, tt and ff that resizes drivers within 5% of their capacitance limit, splits clock gates whose pins come within 10% of the clock-pin slew limit, takes out `core_clk` padding behind sinks later than 3.82 ns at ss and repairs hold after it, into the `eco` variant |
| `make views` | hand-off views: GDS, LEF, netlist, SDC per mode, Liberty and SPEF per corner |
| `make signoff` | everything from a clean checkout, the whole sign-off run and the own checks; it ends with both verdicts (below) |
| `make own-checks` | the own checks below and their `-bad` twins on the final database, each into a log of its own, and their verdict |
| `make early` | the early sign-off (constraints and taps) on the placed database |
| `make check-floorplan`, `make check-floorplan-bad` | the floorplan check, and its refusal of a damaged floorplan |
| `make route-trial` | a global route of an earlier database, to judge a floorplan or placement change |
| `make clock-tree gray-bus sram-pins utilization` | the project's own figures, `MEASURE_STAGE` picks the database |
| `make scan-shift four-state-reset fixed-latency` | the project's own simulations and latency count |
| `make model-check`, `make model-check-shift`, `make model-check-bad` | the timing models against the block, and the check's refusal of an optimistic model |
| `make backend-report model-report integration-report` | the reports in `doc/` from a run's logs (`REPORT_RUN`, `REPORT_COMMIT`); `integration-report-bad` shows that report refusing damaged logs |
| `make ci` | the test command |

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` (`signoff/shelf_acq.toml`), the
flow through global placement (failing on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply pin), `signoff run --early` on the placed
database, the floorplan check on a good and a damaged database, and the own checks' verdict on
made-up logs (`make own-checks-bad`).

Thread counts are pinned. The Makefile's default is 12 threads (`NUM_CORES`), the count of the
release runs, since detailed routing and the ECOs repeat exactly only at the same count; placement
was shown to repeat across 4 and 12 threads (bit-identical placed databases). CI runs at 8 threads
(`.ci/run`), since it stops after global placement. The commands that repeat a release's figures
are:

| release | from a clean checkout of | command |
|---|---|---|
| 1.2 | `v1.2` (`8d57e6e`), empty build folder | `make signoff SIGNOFF_FLAGS=--record NUM_CORES=12` |
| 1.3 | `v1.3`, empty build folder | `make signoff SIGNOFF_FLAGS=--record NUM_CORES=12`, then `signoff run signoff/shelf_acq.toml --release -j 12 --out build/signoff-release` (R46 ran these over R45's build folder; not yet run in one piece from an empty folder) |
| 1.4 | `v1.4`, empty build folder | `make signoff SIGNOFF_FLAGS=--record NUM_CORES=12`, then `signoff run signoff/shelf_acq.toml --release -j 12 --out build/signoff-release` (R48 ran the flow from an empty folder at `b4a57ba` and these at `831f7ea` and `16c526a` over it; not yet run in one piece from an empty folder at `v1.4`) |

The full flow, the ECO, the whole sign-off run, the views and the own checks are run with `make signoff`, which took
2 h 41 min on 12 threads in run R28 from an empty build folder (detailed routing 44 minutes, the ECO
53, sign-off beside the views and own checks 42; R17 took 4 h 05 min on 8 threads). In run R48,
`make eco` took 2 h 14 min from an empty build folder (detailed routing with its antenna rounds
32 minutes, the ECO 63, the touch-up with fill and GDS 22) and `make signoff` over it 31 minutes;
in run R49 the same two took 3 h 47 min and 62 minutes on the same kind of machine. Every make
first runs `scripts/restamp.py`, which gives each committed file whose content the build folder has
already seen that build's modification time back (a manifest in `build/flow`), so that over a kept
build folder a fresh checkout redoes only the stages that its changes reach: 2 h 02 min in run R20,
where only the ECO's script had changed.
