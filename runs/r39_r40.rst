R39 and R40: the trigger holdoff ECO repaired on the global route's estimate
============================================================================

Trial R38 (run record, R35 and R36) left setup at -2.236 ns at ss, 79 pins over slew, two opens
at a cell of the patch, one group of new flops over the clock-pin slew limit, and 3,108 nets routed
again against the specification's 3,000 (review rows H6 and H19). R39 is the series of probes and
trials that traced those faults and changed the edit, repair and antenna stages; R40 is the closing
run of release 1.3 from a clean checkout.

R39: probes on R37's and R38's databases
----------------------------------------

Each probe ran in a session of its own on a copy of the trial's database, on 8 threads.

The opens (review row H19). In R38's routed database ``holdoff_net102`` reached ``holdoff_gate483``
on pin C and ``holdoff_net521`` on pin B; after its repair stage the two nets were connected the
other way round, while each kept its wires to the old pin. A repair move had exchanged the gate's
two inputs, and the stage routed again only the nets of cells that were added, resized or moved, so
neither net lost its wires. Every stage now compares each net's pins before and after its edits
(``holdoff_changed_nets`` in ``eco/holdoff_common.tcl``) and routes again every net whose pins
changed.

The clock group. In R38 the wires of ``segment_ctrl/holdoff_clkbuf_3_net``, the clock net of eight
new flops, grew from 368 um to 965 um in the repair stage: a cell on it had been resized, so the
net was routed again, through the crowded patch. The repair now holds the clock network: clock nets
and the clock buffers and inverters that drive them are dont_touch, and flops and clock gates may
not be sized (``set_dont_use`` on their masters while the repair runs). Flops are not made
dont_touch themselves, since a dont_touch load stops buffering on its net: the first attempt of R39
stopped on RSZ-3006 at ``segment_ctrl/bus_read_data[5]``.

The long nets. On R37's edited database (the patch placed, before its route) the repair's
placement estimate gave ``holdoff_net511``, the two-pin output of ``holdoff_gate502`` (132 um of
half-perimeter), 23 fF; the global router, which counts the kept wires as blockages, took it over
1,300 um and its estimate gave 188 fF; OpenROAD's extraction of the routed net 241 fF, and
sign-off 269.7 fF. Over the patch's nets, sign-off's extraction at ss held 1.52 times the
capacitance of the placement estimate in sum (median 1.30, 1,364 nets), and 1.13 times that of the
global route's estimate (median 1.04; 1.22 on the 280 nets of more than 20 fF). On that database
the global route's estimate read setup at -0.891 ns, on the same path that sign-off had found at
-4.838 ns, where the placement estimate had read +0.673 ns; a repair on it, with the changed nets
routed again incrementally, ended at +1.432 ns with no slew or capacitance miss, in 17 s.

The repair after the route. Its first ``repair_design`` read setup at -3.694 ns and then -0.822 ns
after resizing 34 cells: a net that the repair changes loses the extracted parasitics, and with no
estimate to fall back on the stage read it on wire load models (EST-0027).

R39: trial
----------

R39 ran the changed stages over R38's build folder (release 1.2's stages, the patched synthesis and
the cut cones reused), on 12 threads, in four parts: the edit and routing stages
(``make VARIANT=holdoff .../5_2_droute.odb``), the repair stage, then the antenna stage and GDS
(``make VARIANT=holdoff holdoff-eco``).

Edit stage. The patch's 1,919 nets (696 of which had wires) lost their wires and were routed by the
global router on the routing stage's resources, with every layer's capacitance scaled by 1.2
(``HOLDOFF_CAP_SCALE``), while the kept nets kept release 1.2's extracted parasitics. Before the
repair the estimate read setup at -16.636 ns at ss. The repair, with the changed nets routed again
incrementally, found 92 slew and 17 capacitance violations, resized 81 cells and inserted 59
buffers; it gave 9 widened start cells their old size back and buffered again (6 buffers). After
the legalizer and the last incremental route the estimate read setup at +0.915 ns and hold at
-0.093 ns, on ``reg_block``'s port registers, whose nets the repair may not change (the extraction
after the route read +0.040 ns there). Cells added 934, removed 415 (354 gates and 61 antenna
diodes of release 1.2), resized 9, moved 0; 1,651 nets to route again.

Routing stage. 1,654 nets (with three reset nets of pins without access points) routed clean in
10 passes of the detailed router (7,933, 3,316, 3,049, 1,143, 204, 52, 32, 18, 18, 0; 9 min 39
s).

Repair stage. OpenROAD's extraction with the flow's own rules read setup at +0.077 ns at ss, hold
at +0.040 ns, and 2 pins over slew and 1 over capacitance. The repair (placement estimates scaled
by 1.5 for the nets that it changed) resized 4 cells, inserted 3 buffers and gave 1 widened cell
its old size back; 16 nets routed again, clean in 5 passes.

Antenna stage. Three rounds: 41, 7 and 1 gate pins over the rule, 49 diodes, each round's route
clean.

Partial sign-off (``--only lock,design,frozen,equiv,parasitics,slack,electrical,clocks,antenna,``
``routing,goals -j 6``, 13 min):

=============  ==========================================================================
check          R39
=============  ==========================================================================
pass           lock, design, antenna, equiv (6 of 6), frozen (354 removed cells and 36 clock-tree
               changes allowed); routing, parasitics and clocks passed every item and failed only
               on their pending rows, which were left from R38 and are now removed
slack          fail: setup -0.088 ns at ss in function mode, ``segment_ctrl/trigger_sampled`` to
               ``segment_ctrl/entry[14].entry_gate/cell_31/GATE``, 4 endpoints; hold +0.033 ns
electrical     fail: 5 pins over slew at ss (worst ``holdoff_gate472/Y``, 1.634 ns against 1.488)
               and 2 over capacitance (86.15 fF against 77.83)
goals          fail: nets routed again 3,159 against 3,000; the check also erred on the bench and
               area figures that a partial run does not measure
=============  ==========================================================================

Both timing misses trace to the repair stage. It read the flow's own extraction rules at every
corner, while release 1.2's views and sign-off use the kit's rules for each corner: on R39's
finished database those rules read the missing path at +0.389 ns, 0.477 ns lighter than sign-off,
and sign-off's extraction at ss held 1.06 times their capacitance in sum. And it gave
``holdoff_gate472``, a cell of the patch, its old size back because the wider one did not fit in
place, and held it; the cell did not need to stay in place, since only release 1.2's cells must.
The repair stage now extracts each corner with the kit's rules (max, nom, min), and the patch's own
cells may be sized and moved there.

Nets routed again. By an own count (nets whose wire length differs from release 1.2's, and removed
nets), R39's routed database differed in 2,933 nets: 934 new nets, 354 removed ones, 714 kept nets
whose pins the ECO changed, and 931 kept nets that the detailed router moved beside the ECO's own
(median change 1.1 um of wire). The repair stage added 9 and the antenna stage 24 (R38: 95 and
47). A trial route of R39's edited database with every kept net held (made special, its wires
copied as special wires: 1,061,785 shapes on 59,325 nets) left 5,173, 3,386, 3,166, 1,854, ... and
1,176 violations after 9 passes and was stopped; after 3 passes its violations named 378 held nets.
Two routes of 3 passes on that database then stopped when the router wrote its result back to the
database (DRT-0300, "Preferred access point is not found"), so special wires made in the database
do not serve; the flow's notes do it from the DEF in a scratch session and splice the new nets'
wiring back. That, with only the held nets that the router's violations name released, is the
next step, and is not part of this release. Holding only the kept nets whose metal lies over the
pins of changed cells would free 1,735 nets, more than the router's 931.

R39b: the repair after the route on the kit's extraction (trial)
----------------------------------------------------------------

R39b ran the changed repair stage on R39's routed database, then the antenna stage and GDS
(``make VARIANT=holdoff holdoff-eco``, 12 threads). The extraction with the kit's max rules read
setup at -0.287 ns at ss (hold +0.060 ns at ff), where the flow's own rules had read +0.077 ns. The
repair found 8 slew and 2 capacitance violations and 82 endpoints under the 0.20 ns margin; it
resized 13 cells (3 of release 1.2's gave their old size back), inserted 6 buffers and moved 5
cells of the patch, and read +0.208 ns at its end; 53 nets were routed again (483, 104, 92, 30, 26,
26, 0). The antenna stage added 52 diodes in three rounds (44, 6 and 2 gate pins).

Partial sign-off (the same checks, ``-j 4``, 13 min): ``lock``, ``design``, ``antenna``,
``equiv``, ``frozen``, ``electrical``, ``parasitics``, ``slack``, ``clocks`` and ``routing`` pass
(setup +0.150 ns at ss, hold +0.039 ns at ff); ``goals`` fails on nets routed again, 3,180 against
3,000 (own count 2,988: the repair stage added 30, the antenna stage 25), and erred on the bench
and area figures that a partial run does not measure. Cells added 940, removed 354, resized 13.

R40: the closing run of release 1.3
-----------------------------------

``make holdoff-signoff SIGNOFF_FLAGS=--record NUM_CORES=12`` from a clean checkout of ``286b82b``
(``git clone``, ``build`` linked to a build folder that held release 1.2's stages from runs R28
and R36, with every output of the ``holdoff`` variant removed first). ``scripts/restamp.py`` gave
144 files their build times back; release 1.2's synthesis, floorplan, placement, tree, routes,
ECO and views were reused as they were (``Nothing to be done``; the base GDS's merge ran again),
and every stage of the ``holdoff`` variant ran afresh: the patched synthesis, both dumps, the
matcher, the cones, the edit (12:50 to 12:59), the route (to 13:12), the three extractions and the
repair (to 13:22), the antenna stage (to 13:37) and the GDS (13:40). Each stage repeated R39's and
R39b's figures: cells added 934, removed 415 and resized 9 in the edit stage, setup +0.915 ns on
its estimate; the route's 10 passes (7,933 to 0, 9 min 03 s); the repair's -0.287 ns before and
53 nets after; 52 diodes in three rounds.

The first sign-off run (13:40 to 14:17) ran beside ``signoff run --release`` on the same database,
started to save time, and beside the views and own checks. The ``routing`` check's router was
killed when memory ran out (the kernel's out-of-memory killer; ``openroad exited with -9``), and
the run ended SIGNOFF FAIL on that error with 28 checks passed and ``goals`` open. The ``--release``
run was stopped, and the sign-off was run again alone on the same database (``signoff run
signoff/shelf_acq_holdoff.toml -j 12 --out build/signoff/shelf_acq-holdoff --record``, 14:18 to
14:52); its record is the one in ``runs/signoff.csv``.

The second run ends in **SIGNOFF OPEN**: 29 checks pass, ``goals`` is open on its pending row
(nets routed again 3,180 against 3,000; cells added 940, removed 354, moved 0 pass), and
``rebuilt``, ``levels``, ``faults`` and ``record`` are not applicable (the record is written).
Before and after:

==========================================  ====================  ====================
figure                                      release 1.2 (R28)     release 1.3 (R40)
==========================================  ====================  ====================
placed cells                                63,852                64,429
cells added, removed, resized, moved        \-                    940 (and 52 antenna
                                                                  diodes), 354 (and 61
                                                                  diodes), 13, 0
nets routed again                           \-                    3,180
setup, func, ss / tt / ff (ns)              +0.230 / +2.658 /     +0.150 / +2.652 /
                                            +3.200                +3.197
setup, shift, ss / tt / ff (ns)             +0.515 / +3.449 /     +0.515 / +3.449 /
                                            +4.568                +4.568
hold, func, ss / tt / ff (ns)               +0.379 / +0.163 /     +0.379 / +0.121 /
                                            +0.073                +0.039
hold, shift, ss / tt / ff (ns)              +0.403 / +0.163 /     +0.402 / +0.121 /
                                            +0.073                +0.039
clock-pin slew at tt (ps)                   136.5                 137.9
wire length (um)                            4,359,878             4,430,621
power at ss (mW)                            133.6                 134.0
scan chain 6 (flops; the other 11 equal)    993                   1,025
core insertion, skew at ss (own check, ns)  3.976, 0.649          4.035, 0.701
==========================================  ====================  ====================

Own checks (``make VARIANT=holdoff own-checks``, in the same make): Gray bus, SRAM pins (0.125 ns
at ss), utilization (50.92%), scan shift (12 chains, chain 6 from 993 to 1,025 flops, both modes),
four-state reset, fixed latencies, views and model checks pass, and each ``-bad`` twin refused its
damaged input; ``make holdoff-match-bad`` refused the matcher's wrong cut. The clock-tree check
fails at ss: ``core_clk`` insertion 4.035 ns against 3.5 (release 1.2: 3.976 ns) and core skew
0.701 ns against 0.70 (release 1.2: 0.649 ns); tt and ff pass. The latest sink is now
``readout/segment_index[2]`` (release 1.2: ``search_fetch/group[0].capture_word[104]``), and the
detailed router moved 63 kept clock nets' wires (own count on R39b's database); the new flops'
own buffers are not the latest. Both are listed in ``signoff/pending`` (``clock_tree_figures``).

``signoff run signoff/shelf_acq_holdoff.toml --release -j 12`` on the same database (14:52 to
15:24) passes 30 checks, ``record`` among them (18 of 18 figures as recorded), and fails on
``goals`` alone (nets routed again 3,180), since the release bars allow no open row: SIGNOFF FAIL.
Release 1.3 is therefore not released and no ``v1.3`` tag is set.

The three generated reports were written from R40's logs (``make VARIANT=holdoff backend-report
model-report integration-report REPORT_RUN=R40 REPORT_COMMIT=286b82b
REPORT_SIGNOFF=build/signoff/shelf_acq-holdoff``) and copied to ``doc/holdoff/``; the targets'
own files in ``doc/`` stay release 1.2's.

The picture of the patch was drawn from R40's boxes (``make holdoff-picture``: 992 added cells with
the diodes, 415 removed), and ``make holdoff-frozen-table REPORT_RUN=R40`` wrote the committed
``[frozen]`` table again with only its header's run name changed (R40's 354 removed cells are
R37's), so the committed table was kept.
