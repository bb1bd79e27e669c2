R35 and R36: the trigger holdoff ECO with cut cones
===================================================

R33 routed the patch but failed sign-off on slew, setup, clock-pin slew and the goal on nets routed
again (run record, R32 and R33). Its patch was the changed registers' whole fan-in cones, 1,574
gates, mostly the record table's read multiplexer copied whole. R35 is the series of trials that
cut the cones where they meet the database's own logic, gave the new flops clock buffers of their
own and found a placement that the detailed router finishes. R36 is the closing run of release 1.3
from a clean checkout.

R35: trials
-----------

Each trial ran the ECO's stages over run R33's build folder (release 1.2's stages and the patched
synthesis), in a build folder of its own, on 12 threads unless stated.

Cut cones. ``eco/holdoff_dump.tcl`` wrote release 1.2's routed database and the patched netlist as
text (381 ports each; 46,463 and 36,688 gates with outputs), and ``eco/holdoff_match.py`` simulated
both on 4,608 random patterns in function mode (6 s). 30,054 of the patched netlist's 36,688 gate
nets have a twin of the same signature in the database. The cones of the 49 registers then end on
200 of the database's nets and 91 register outputs and keep 384 gates, 20 of them synthesis
buffers, against 1,955 and 381 uncut. Its own check (every listed pair of one signature) refused a
list with one pair pointed at another net (``make holdoff-match-bad``: "1 cuts join nets of
different signatures"). A first matcher chose among equal twins by name; it now takes the one whose
driver lies nearest the changed registers, which left the cone sizes as they were.

Placement and repair, on the edited database before routing (setup at ss, placement estimates):

=====================================  ===========================================================
new cells placed by                    result
=====================================  ===========================================================
global placer, density 0.50, one free  before repair -26.728 ns (``holdoff_left[1]`` to
site (R33's method)                    ``trig_armed``: 20 copied gates with 0.05 to 0.09 pF each,
                                       chained cells up to 380 um apart); 218 slew violations; the
                                       setup repair then stopped on ODB-0372, a pin swap on a start
                                       cell that disconnects a held net
global placer, density 0.90            before repair -14.393 ns, 359 slew violations
the mean of the connected cells (50    patch's own nets 58,241 um of half-perimeter wire with the
rounds) and the legalizer              placer at 0.90, 33,772 um with the mean; all its nets of
                                       under 40 pins 94,838 um against 83,236 um
=====================================  ===========================================================

Pin swaps and gate clones are now left out of the setup repair. The repair widened 36 start cells,
mostly drivers of the database's nets on which the cut cones end, and restoring 34 of them left
setup at -0.849 ns; a start cell now keeps a wider size where it fits on the free sites beside it,
and the rest take their old size back and are held while slew, capacitance and setup (by buffers
only) are repaired again. With one clock buffer copied for all 32 new flops, their clock pins read
0.27 ns of slew at ss on the estimate (the limit is 150 ps at tt); with four, one for each group of
eight, 0.10 to 0.12 ns.

=======  =======================  ======================  ============  ==============================
trial    placement, clock         edit stage              global route  detailed router, violations
                                                                        after each pass
=======  =======================  ======================  ============  ==============================
R35      mean, one free site,     474 added, 233          7 tracks of   7,613, 2,995, 2,682, 1,609,
         one clock buffer         removed, 13 resized;    overflow      1,234, 1,131, 1,064, 889,
                                  850 nets; setup +0.568,               889; stopped (met1 and met2
                                  hold +0.076 ns                        shorts in the patch)
R35b     mean, two free sites,    477 added, 233          37 tracks     8,134, 3,270, 2,783, 1,921,
         four clock buffers       removed, 13 resized;                  1,340, 1,147, 1,015, 887, 786,
                                  854 nets; setup                       681, 430, 262, 188, 188, 176,
                                  +0.222, hold +0.070 ns                176, 174, 350, 184, 63, 19,
                                                                        18 (six passes), 17, 16, 16,
                                                                        1, 1, 1, 0: clean after 33
R35c     as R35b, then the        475 added, 233          115 tracks    9,700, 3,544, 3,128, 1,924,
         global placer from the   removed, 3 resized;                   1,409, 1,228, 952, 772, 611;
         mean (density 0.50); 6   826 nets; setup                       stopped to free the cores for
         threads                  +0.249, hold +0.046 ns                R36
=======  =======================  ======================  ============  ==============================

The overflow of every trial lay in the patch, between x = 2,028 and 2,125 um and y = 1,386 and
1,559 um, beside the record table. R35b's placement was taken into the closing run R36, since its
route finished; R35c, whose placer shortened the wires (the patch's own nets 34,282 um of
half-perimeter wire against R35b's 43,588 um on the same database) but overflowed more, was no
faster pass for pass. An extraction of R35b's routed database by OpenROAD's own extractor (a probe,
not sign-off's extraction) showed no pin over slew or capacitance and the new flops' clock pins at
0.03 to 0.07 ns of slew.

R35b's antenna stage ran the script of ``a4ac074``, which differs from the method's only in routing
again the nets that the routing stage's violation report names; that report was empty. The known
reset pin of ``search_fetch/scan_overwritten`` was routed again from the start, 51 gate pins took
diodes in the first round (1,362 violations to none in eight passes) and 4 in the second (none
left in six), and the third found no pin over: 55 diodes. Filler and GDS followed (``make
holdoff-eco``, 105 min in all).

R35b was then read by part of the sign-off (``signoff run signoff/shelf_acq_holdoff.toml --only
lock,design,frozen,equiv,parasitics,slack,electrical,clocks,antenna,routing,goals -j 3``, 14 min):

=============  ==========================================================================
check          R35b
=============  ==========================================================================
pass           lock, design, antenna, frozen (172 removed cells and 36 clock-tree changes
               allowed by the table), parasitics, routing, clocks (34 of 34: the four clock
               buffers mend R33's clock-pin slew)
equiv          fail: 6 of 10,371 registers' next states differ from the patched netlist:
               ``segment_ctrl.bus_read_data[8]`` to ``[12]`` and ``trig_armed``
slack          fail: setup -31.06 ns at ss, ``segment_ctrl/cfg_holdoff[10]`` to
               ``holdoff_left[15]``, 335 endpoints; -8.735 ns at tt, 17 endpoints; hold passes
               (+0.029 ns)
electrical     fail: 326 pins over slew at ss (worst ``holdoff_gate161/Y``, 15.49 ns), 65 over
               capacitance (294.9 fF against 26.56)
goals          nets routed again 1,933 (at most 3,000), cells added 477 (1,800), removed 172
               (1,400), resized 13; the check itself erred, since a partial run measures no
               bench or area figures
=============  ==========================================================================

Two faults of the method showed. The cuts on signatures alone were wrong for six registers: a net
of the patched netlist and one of the database agreed on all 4,608 patterns but not on every input,
where the difference needs a particular address with further conditions that the patterns never
met together. And the patch, packed where its starts fell beside the record table, was routed only
by detours: ``holdoff_gate31``'s net, 77 um of half-perimeter, took 272.5 fF, and the five nets of
the worst path 140 to 272 fF, where the edit stage's estimate had read setup at +0.222 ns. Antenna
diodes on four of those nets mark the same long wires.

R36: the closing attempt, stopped
---------------------------------

R36 ran ``make holdoff-signoff SIGNOFF_FLAGS=--record NUM_CORES=12`` from a clean clone of
``8e5c945`` (R35b's scripts, and the pending rows of release 1.3 taken out), over a copy of R35's
build folder without the ECO's own stages: release 1.2's stages and the patched synthesis were
reused, and release 1.2's GDS merge ran again. Its edit stage repeated R35b's figures exactly
(477 added, 233 removed, 13 resized, 854 nets), and its detailed router R35b's violation counts
pass for pass through the 15 passes that it ran (8,134 to 176), on 12 threads with R35b's stages
beside it. It was stopped there, once R35b's partial sign-off had shown the two faults above,
which R36 would have repeated. Nothing of it was recorded.

R37: structural cuts and a spread patch (trial)
-----------------------------------------------

R37 ran the ECO's stages with the two faults mended (``make VARIANT=holdoff holdoff-eco`` on
R35's build folder, 12 threads, 39 min). A cut now needs the same structure in both netlists
(21,065 nets have a structural twin; 10,053 more a signature twin alone, and are copied), so the
cones keep 863 gates on 496 database nets and 200 register outputs. The new cells start at the mean
of their neighbours, and the global placer spreads them from there to a density of 0.50.

Edit stage: 32 new and 17 changed registers, 415 cells removed (354 gates and 61 antenna diodes),
894 added (833 gates, 32 flops, 4 clock buffers and 25 repair buffers), 5 start cells widened in
place and 6 given their old size back; setup +0.673 ns and hold +0.067 ns on placement estimates;
1,613 nets to route again. A partial sign-off run on the edited database, saved in a scratch build
folder as the final database (``--only lock,design,equiv``; ``lock`` not applicable there), passed
``equiv`` (6 of 6 items).

Routing stage: 1,616 nets, 237,884 um of global route with 23 tracks of overflow; the detailed
router cleared every violation in 8 passes (8,152, 3,194, 2,976, 685, 250, 63, 63, 0), where R35b
had needed 33. Antenna stage: a second reset pin lost its access point beside a new diode
(``segment_ctrl/entry[31].first[4]``, DRT-1231); the retry routed its net again from the start, and
``eco/antenna_access_pins.txt`` now names it. 44, 15 and 2 gate pins took diodes in three rounds (61
diodes), and one net, ``segment_ctrl/_03382_``, still broke the rule at a new pin after the third.

Partial sign-off (the same checks as R35b's, ``-j 4``, 12 min):

=============  ==========================================================================
check          R37
=============  ==========================================================================
pass           lock, design, equiv (6 of 6), frozen (354 removed cells and 36 clock-tree changes
               allowed), parasitics, clocks (34 of 34), routing
antenna        fail: ``segment_ctrl/_03382_`` on met3 at ``holdoff_gate625/B1``, ratio 763.72
               against 400
slack          fail: setup -4.838 ns at ss, ``segment_ctrl/record_select[0]`` to
               ``bus_read_data[9]``, 68 endpoints; tt and ff pass; hold passes (+0.056 ns)
electrical     fail: 157 pins over slew at ss (worst ``holdoff_gate502/Y``, 7.331 ns), 35 at tt,
               2 at ff; 15 over capacitance at ss (269.7 fF against 46.7)
goals          fail: nets routed again 3,015 against 3,000; cells added 894 (1,800), removed 354
               (1,400), moved 0 pass; the check also erred on the bench and area figures that a
               partial run does not measure
=============  ==========================================================================

The remaining misses are long nets of the patch, which the repair before the route reads from
placement, and the goal on nets routed again, which the router's changes to kept nets (about 1,400
beside the ECO's own 1,616) push over.

R38: a repair after the route (trial)
-------------------------------------

R38 added the repair stage of review row H6 (``eco/holdoff_extract.tcl`` and
``eco/holdoff_repair.tcl``) between R37's routing stage, which it reused, and the antenna stage
(``make VARIANT=holdoff holdoff-eco``, 31 min). Two first attempts stopped: the legalizer's check
failed on a widened cell that overhung the end of its row segment (DPL-0033), so a widened cell
now has to fit inside a row segment; and the detailed router refused wires that the extractor had
left in the session's database (DRT-1010, non-orthogonal wires on untouched clock nets), so the
extraction now runs in a session of its own and the repair reads its SPEF.

On OpenROAD's extraction of R37's routed database, read into each corner, setup read -3.694 ns
at ss and 96 pins over slew (sign-off on R37's finished database: -4.838 ns and 157 pins). The
repair found 36 slew and 7 capacitance violations on the ECO's nets, resized 34 cells and
inserted buffers, then gave 13 widened cells their old size back and repaired again by buffers (16
buffers in all, 27 cells resized); 109 nets were routed again (4 tracks of global-route overflow;
the detailed router clean after 7 passes: 2,114, 349, 300, 89, 20, 18, 0). The antenna stage then
added 44 diodes in two rounds, and none was left.

Partial sign-off (the same checks, ``-j 4``, 11 min):

=============  ==========================================================================
check          R38
=============  ==========================================================================
pass           lock, design, antenna, equiv, frozen
electrical     fail: 79 pins over slew at ss (worst ``holdoff_gate502/Y``, 3.034 ns), 5 at tt;
               10 over capacitance at ss (190.9 fF against 83.3)
slack          fail: setup -2.236 ns at ss, ``segment_ctrl/record_select[0]`` to
               ``bus_read_data[0]``, 359 endpoints; tt and ff pass
parasitics     fail: ``holdoff_net102`` and ``holdoff_net521`` have partial parasitics
routing        fail: the same two nets are open on li1 at ``holdoff_gate483``'s pins B and C,
               a cell that the repair resized; the detailed router reported no violation
clocks         fail: clock-pin slew 247.03 ps at tt on 8 pins, worst
               ``segment_ctrl/holdoff_left[15]`` (one of the new flops' groups)
goals          fail: nets routed again 3,108 against 3,000; cells added 910, removed 354,
               resized 12
=============  ==========================================================================

The repair after the route halves the slew misses and setup, and mends the antenna, but as it
stands it leaves two opens at a resized cell, raises one new clock group's slew over the limit,
and adds nets routed again. Those are review row H19.
