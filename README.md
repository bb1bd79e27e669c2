# Shelf-ACQ

Shelf-ACQ is the segmented acquisition and search block of one channel of a four-channel scope ASIC.
It takes four mesochronous 32-bit lanes from the channel's PHYs, aligns them on frame markers into
16 samples per core cycle (1.25 GS/s at 78.125 MHz), stores them in up to 32 segments in eight
512x32 SRAM banks, searches closed segments for a 16-offset window pattern while it writes min/max
display columns into two 256x32 banks, and streams samples or display records on a 128-bit
valid/ready port. It is one flat level, `shelf_acq`, in sky130hd (`sky130_fd_sc_hd`) with ten
sky130 SRAM macros, taken through OpenROAD-flow-scripts.

![Placed design](doc/images/placed.png)

The picture is the placed design of run R02: the eight banks in two columns by four rows with
their facing channels, the lane buffers on the west edge, the pattern-match array and the two
display banks in the east region, readout and registers by the east pins.

## Status

The design is **not signed off**. The RTL is complete at full size and passes its testbench with
full line and branch coverage. The placed design meets setup at the slow corner with ideal clocks
(R02). Scan chains and clock trees are built (R03), but the core clock tree misses its targets and
global routing has not converged, so there is no routed database, GDS or whole sign-off run yet.

| target | specification | measured | run |
|---|---|---|---|
| `core_clk` and `lane_clk0-3` period | 12.8 ns at ss_100C_1v60 with OCV | WNS +0.40 ns, TNS 0, ideal clocks, after detailed placement | R02 |
| hold, fast corner | no violation | +0.02 ns, ideal clocks, after detailed placement | R02 |
| throughput | 16 samples a cycle | 16.000 (`bench_acq_samples_per_cycle`) | bench, workload run |
| full-record search | just over 1,024 cycles (goal at most 1,056) | 1,035 cycles (`bench_search_record_cycles`) | bench, workload run |
| deskew output to SRAM write | at most 5 cycles | 4 cycles by design; the bench checks the trigger word at its stored address | bench, trigger run |
| trigger port to segment record | at most 3 cycles | 3 cycles; the bench reads the record's trigger fields in cycle t+2 | bench, trigger run |
| outline | 1.3:1 at 45% starting utilization | 2986 x 2296 um (1.301:1), 45.1% | R02 |
| instances | about 37,000 (PATTERN_LENGTH 8 to 16) | 46,871 at PATTERN_LENGTH 8 after synthesis | R01 |
| clock insertion and skew, lanes | 3.0 ns and 0.5 ns | at most 2.257 ns and 0.363 ns at ss, placement parasitics | R03 |
| clock insertion and skew, core | 3.5 ns and 0.7 ns | 6.195 ns and 1.436 ns at ss (miss) | R03 |
| setup after the clock tree | no violation | WNS -0.508 ns, all on `scan_en` paths | R03 |
| hold after the clock tree | no violation | +0.077 ns at ff | R03 |
| Gray bus delay and spread | 6.4 ns and 1.0 ns at both corners | at most 1.113 ns and 0.982 ns, placement parasitics | R03 |
| testbench coverage | 90% of lines and branches | 100% and 100% | sign-off coverage check |
| testbench mutants | 85% general, 70% control | 83% (25 of 30, open) and 100% | sign-off mutants check |
| static IR drop | 3% per rail | not measured yet | open |
| routing, DRC, LVS, antennas | clean | global route overflow about 2,440, not converged | R03, open |

The figures come from commit `5e957e8` and the runs recorded in `runs/`. The clock tree and Gray bus
figures are also in `doc/clock_and_gray_figures.rst`, which `make backend-report` writes.

What is closed: the specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the review
table (`doc/design_review.rst`), the full-size RTL in `rtl/`, the reference model and the testbench in
`tb/`, the constraints of both modes in `constraints/`, and the flow through placement with its
floorplan, pin, power grid and scan hooks in `flow/`.

What is open is listed in `signoff/pending`. The main items are the mutant score of the testbench,
the core clock tree, routing and GDS (the SRAM port-1 edges overflow at global route), the hand-off
views, the whole sign-off run in both modes, and the project's own scan shift simulation and
four-state reset check.
The design is one flat level, so flat timing is the sign-off's own timing check. Readout reads on SRAM port 0 use a half-cycle capture that rests on the macros' typical-only timing
view. This is an estimate and a known weakness (review rows R7 and C1).

## Tools

The project needs, as installed on the build machine: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, KLayout, the sky130A kit with
`sky130_fd_sc_hd` and `sky130_sram_macros` (`$PDK_ROOT`), and the `signoff` command, which is the
project's sign-off. Only a `signoff run` that ends in SIGNOFF PASS signs the design off.

## Use

| command | what it does |
|---|---|
| `make bench` | lint-level design rules and the twelve testbench runs on the RTL |
| `make synth`, `make floorplan`, `make place` | the flow by stage into `build/flow`; each stage keeps its database |
| `make early` | the early sign-off (constraints and taps) on the placed database |
| `make check-floorplan` | the floorplan check: utilization, channels, pin sides, macro orientation, layers |
| `make check-floorplan-bad` | shows that the floorplan check refuses a damaged floorplan |
| `make cts`, `make grt`, `make route`, `make gds` | the later stages, each restartable |
| `make clock-tree gray-bus utilization` | the project's own figures, `MEASURE_STAGE` picks the database |
| `make ci` | the test command |

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/shelf_acq.toml --only lock,design,bench,coverage,mutants`, the flow through
global placement (failing on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply pin), `signoff run --early` on the placed database, and the
floorplan check on a good and a damaged database. Thread counts are pinned at 8.
