R32 and R33: the trigger holdoff ECO routed
============================================

R31 left release 1.3 unmade: its incremental global route routed nothing, so the new nets had no
wires (run record, R30 and R31). R32 is the series of trials that found a placement of the new
cells and a route that the detailed router finishes. R33 is the closing run of release 1.3 from a
clean checkout.

R32: trials
-----------

Each trial ran the ECO's stages (``make VARIANT=holdoff holdoff-eco``) over run R31's build folder
(release 1.2's stages and the patched synthesis and cones), in a build folder of its own. Figures
of the edit stage repeated those of R31 in every trial: 32 new and 17 changed registers, 953 cells
removed (892 gates and 61 antenna diodes), 1,655 or 1,656 cells added, no start cell resized or
moved. The touched nets are those that lost their wires in the edit stage, plus the nets of the
three reset pins that lose their access points (DRT-1231): 2,597 nets.

A first probe ran the global placer on the new cells of R31's edited database, with every other
cell locked, and then a global route of every net: the touched nets' half-perimeter wire fell from
222,614 um to 171,864 um, and their global route from 584,043 um with 1,220 tracks of overflow to
391,230 um with 399 (target density 0.60; 387,918 um and 416 tracks at 0.75).

=====  ====================================  ==============  ===========================================
trial  placement of the new cells            global route    detailed router, violations after each pass
=====  ====================================  ==============  ===========================================
a      global placer, density 0.60, no       378,644 um,     16,522, 9,514, 8,707, 5,219, 3,853, 3,215;
       free sites; 8 threads                 428 tracks      stopped (about 6 minutes a pass). A first
                                             overflow        attempt stopped on DRT-1231 at a third
                                                             reset pin, which ``eco/access_pins.txt``
                                                             now lists
b      density 0.50, one free site on        386,793 um,     15,026, 6,659, 6,149, 2,329, 1,059, 589,
       either side of each new cell in the   278 tracks      331, 245, 201, 192, 102, 36, 29, 28, 25,
       placer and the legalizer; 6 threads                   25, 0: clean after 17 passes (32.5 min)
c      density 0.60, one free site,          382,432 um,     14,973, 7,298; stopped
       routability-driven; 8 threads         333 tracks
d, e   b's edited database; kept nets        no overflow     e: 15,319, 7,344, 6,640 with 3,218 nets to
       freed over each overflowing edge      after one       route; stopped, no faster than b
       (overflow + 1 a cell) and the global  round
       route run again
=====  ====================================  ==============  ===========================================

The overflow lies beside the record table in ``segment_ctrl``, between x = 2,000 and 2,150 um and
y = 1,350 and 1,500 um, where release 1.2's cells fill 55% of the core (64% with the new cells).
Trials d and e freed 191 to 194 kept nets in a first round, after which the global route had no
overflow; a further round read a congestion report that the router had written at an
intermediate state and freed about 215 nets more each time, so those trials stopped. Since e's
detailed router fell no faster than b's, the rip-up was dropped: it cost about 190 nets routed
again for nothing.

Trial b's antenna stage then found 52 nets and 58 gate pins over the rule (``check_antennas``),
added a diode at each pin and routed those nets again. Its first attempt stopped on DRT-1231 at
``search_fetch/scan_overwritten``'s reset pin, beside a new diode; the second, with that reset net
routed again from the start, is recorded below with R33.

Trial b was then read by part of the sign-off (``frozen``, ``antenna``, ``parasitics``,
``electrical``, ``slack`` and ``clocks``, on 3 threads beside the first attempt of R33): the frozen
layout and the antennas passed, parasitics passed, but 672 pins were over slew at ss (worst 9.307 ns
at ``holdoff_gate588``'s output, an ``inv_1`` driving 33 pins over 795 um of half-perimeter) and 80
over capacitance (worst ``segment_ctrl/record_select[3]``, 688.7 fF against 163), and setup missed
by 24.18 ns at ss on ``reg_block/bus_address[4]`` to ``segment_ctrl/bus_read_data[1]`` (90
endpoints). The edit stage's repair had run with no parasitics on the patch's nets: release 1.2's
extraction does not reach the new pins, and the router warned that it fell back on wire load models
(EST-0027), under which it saw 8 slew violations. On trial b's edited database a placement
estimate of every net showed 51 slew and 6 capacitance violations and setup at -5.728 ns, which
``repair_design`` and ``repair_timing`` mended with 49 resized cells and 29 buffers (+0.673 ns on
the estimate). The edit stage now estimates every net from placement before its repair, and a
start cell that the repair would widen keeps its old size, since it may not move.

R33: the closing attempt
------------------------

R33 ran ``make holdoff-signoff SIGNOFF_FLAGS=--record NUM_CORES=12`` from a clean clone of
``ac1c431``, with run R31's build folder copied in without its ``holdoff`` folders. Release 1.2's
stages were all reused (their inputs' content unchanged); its base GDS merge ran again (15 s), as
in R31, and the patched synthesis and the cones were made again. A first attempt at ``ec50976``
(the same stages without the repair's estimate) was stopped in its antenna stage, once trial b's
partial sign-off had shown the repair's fault.

Edit stage. 32 new and 17 changed registers, 953 cells removed (892 gates and 61 antenna diodes).
On the placement estimate the repair found 58 slew and 13 capacitance violations and mended them
with 53 resized cells and 77 buffers; three start cells that it would have widened kept their old
size, and no start cell was resized or moved. Setup then read +0.673 ns and hold +0.076 ns on the
estimate. 1,683 cells added, 2,621 nets to route again, 2,624 with the three reset nets of
``eco/access_pins.txt``.

Routing stage. The global route of the 2,624 nets without wires: 385,282 um, 333 tracks of
overflow. The detailed router, on 12 threads, cleared every violation in 33 passes and 41 min
15 s: 15,155, 6,881, 6,529, 2,812, 1,219, 836, 510, 296, 127, then slowly from 127 to 0. No
DRT-1231 stop. Every net with pins had wires.

Antenna stage. The known reset pin of ``search_fetch/scan_overwritten`` was routed again from the
start, so the stage ran once. ``check_antennas`` found 54 nets and 62 gate pins over the rule;
their diodes were routed in 17 passes (1,992 violations to none), a second round took 4 diodes
(none left), and a third found no pin over: 66 diodes in all, and no antenna violation. The ECO's
own figures: 1,749 cells added with the diodes, 2,630 nets routed again by the ECO's own count.
New chain: the 32 flops ahead of ``segment_ctrl/entry[1].first[6]``, chain 8 now 1,024 flops
(992 before).

Sign-off (``signoff/shelf_acq_holdoff.toml``, 12 threads, 32 min): **SIGNOFF FAIL**, 26 checks
passed; slack, clocks, electrical and goals failed. Its 16 recorded figures were not committed to
``runs/signoff.csv``, since they are no release's.

=============  ==========================================================================
check          R33
=============  ==========================================================================
pass           lock, design, size, bench, coverage, structure, placement, crossings, mutants
               (27 of 30 and 20 of 20, as release 1.2), antenna, grid, frozen, equiv, gatesim,
               macros, parasitics, corners, power, rtl, ir, constrained, exceptions, sdc,
               routing, lvs
electrical     fail: 228 pins over slew at ss (worst ``holdoff_gate641/A``, 4.684 ns against
               1.5), 67 at tt, 12 at ff; 36 over capacitance at ss (worst
               ``reg_block/bus_address[0]``, 466 fF against 163, then ``holdoff_gate541/Y``,
               288.6 fF against 93.4); the same in shift mode
slack          fail: setup -10.845 ns at ss in function mode, ``reg_block/bus_address[0]`` to
               ``segment_ctrl/bus_read_data[3]``, 902 of 24,583 endpoints; tt, ff, shift mode and hold
               pass
clocks         fail: clock-pin slew 296.1 ps at tt against 150 on 103 of 10,351 pins, worst
               ``segment_ctrl/cfg_holdoff[7]``; port skew passes
drc            pass (the SRAMs are the kit's black boxes; density not checked)
goals          fail: nets routed again 5,377 against 3,000 (the ECO's own list: 2,630); cells
               added 1,683 (at most 1,800), removed 892 (1,400), moved 0 (0) pass
=============  ==========================================================================

Own checks on the same database (``make VARIANT=holdoff views own-checks``, run by the target
beside the sign-off): the clock tree fails on the listed ``core_clk`` insertion (3.976 ns at ss,
as release 1.2; skew 0.642 ns) and on the clock-pin slew at tt (295.3 ps, 103 of 8,023 pins). Gray
buses, SRAM pins, utilization (50.93%), scan shift through all twelve chains (chain 8 at 1,024
flops), the four-state reset, the fixed latencies and the timing models' check in both modes at
ss, tt and ff pass; every ``-bad`` twin refused its damaged input. The views are no hand-off,
since the sign-off fails.

Before and after
~~~~~~~~~~~~~~~~

=================================  ========================  ===============================
figure                             release 1.2 (R28)         release 1.3 attempt (R33)
=================================  ========================  ===============================
cells added / removed / resized    (start)                   1,683 (and 66 diodes) / 892 / 0
nets routed again                  (start)                   5,377 (goal 3,000)
setup, ss (func)                   +0.230 ns                 -10.845 ns
setup, tt and ff (func)            met                       met
hold, ss / tt / ff                 met (+0.073 ns at ff)     met
clock-pin slew, tt                 136.5 ps, none over       296.1 ps, 103 pins over
core_clk insertion / skew, ss      3.976 / 0.649 ns          3.976 / 0.642 ns
longest core chain                 993 flops                 1,024 flops (chain 8)
utilization                        50.85%                    50.93%
=================================  ========================  ===============================

Next
~~~~

* Repair slew, capacitance and setup on the extracted parasitics after the route (review row H6):
  extract the routed database, repair with every untouched net held, legalize the new buffers,
  and route their nets as one more round. The placement estimate before the route read setup at
  +0.673 ns where sign-off reads -10.845 ns.
  A probe after R33 (trial R34, ``runs/trials/r34_repair_probe.tcl``, no route) read R33's routed
  database with the sign-off's extracted parasitics (setup -10.845 ns at ss, as sign-off) and ran
  ``repair_design`` and ``repair_timing`` with every untouched net held: 73 slew and 10 capacitance
  violations, 67 cells resized and 6 buffers inserted, after which setup read +0.115 ns and hold
  +0.073 ns on the extraction with the changed nets estimated. 37 pins stayed over slew and 6 over
  capacitance in function mode (264 pins over either before), worst ``reg_block/bus_address[0]`` at
  4.07 ns, whose buffering failed (RSZ-0075; the cause was not traced). Whether the resized cells
  keep their sites was not checked.
* Give the 32 new flops a clock buffer of their own, cloned from a leaf buffer and placed among
  them (review row H8), and list it under the frozen table's exceptions.
* Hold the kept nets in the detailed route (``signoff help closing``, ECOs: special nets in a
  scratch session from the DEF), or cut the copied cones where they meet unchanged logic (review
  row H12), so that the router does not change the kept nets' wires.
