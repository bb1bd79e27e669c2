R12 and R13: the closing full run, and a tree trial on its placement
====================================================================

R12 is the closing run of the closure work: ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout, on 8 threads. It ran synthesis to the routed database at commit ``1566c8b``, which holds
every change of commit ``bebe777`` (``scan_mode`` left free in the flow, setup repaired on the
global routes with a 0.40 ns margin, the tree stage's margin at 0.40 ns, the ECO timing tt as a
third corner with a 0.10 ns hold margin). Before its ECO started, the checkout moved to commit
``ff3b0aa``, which changes only the antenna repair (the SRAM pin nets' ``dont_touch`` marks lifted
for the repair and set again) in ``flow/antennas.tcl``, which R12 had already run, and in
``scripts/eco.tcl``, which it had not. The ECO, the sign-off run, the views and the own checks ran
at ``ff3b0aa``.

R13 is a tree trial on R12's placement (a copy of its ``3_place``), with one change in
``flow/clock_leaves.tcl``, routed on 6 threads and judged without an ECO.

Placement (R12)
---------------

``scan_mode`` is now free in the flow's constraints, so the port buffering gives it a buffer like
every other input (187 input and 165 output buffers), and ``repair_design`` after placement found 8
slew and 324 capacitance violations and inserted 2,341 buffers in 331 nets.

Tree stage
----------

``make clock-tree`` with ``MEASURE_STAGE=4_cts`` (placement parasitics, each corner in a session of
its own):

=================  ==================================  ==================================
figure             R12                                 R13
=================  ==================================  ==================================
core ss            3.946 ns insertion, 0.368 skew      3.946 ns insertion, 0.349 skew
core tt            2.262 / 0.189                       2.264 / 0.180
core tt slew       158.7 ps, 14 of 8,011 pins over     136.8 ps, 0 over
core ff            1.559 / 0.130                       1.559 / 0.124
lanes ss           2.287 / 0.188 at most               unchanged
setup, hold        +0.484 ns, +0.075 ns                +0.484 ns, +0.076 ns
=================  ==================================  ==================================

R12's 14 pins over 150 ps all sit on one leaf net,
``clknet_3_2__leaf_core_clk_feed_31_registers_0_clk``: ten ``reg_block`` registers and four of
``search_fetch/minmax`` within 246 um of each other, driven by a ``clkbuf_16`` 230 to 455 um east of
them. ``clock_leaves.tcl`` cut only groups wider than 250 um and never looked at the buffer's
distance. A scan of all 383 core leaf nets at this stage found 14 whose farthest register lies more
than 250 um from the buffer. R13 moves a leaf buffer whose registers form one compact group more
than 250 um away to the group's centre (``clock_leaves: ... 3 buffers moved to their registers``),
which keeps the number of stages.

Global route (R12)
------------------

No overflow. Setup on the global routes read -1.419 ns before repair (the enables of the split
gates in ``segment_ctrl``, 1,615 endpoints counted against the 0.40 ns margin); the repair left
+0.055 ns, and after the antenna repair (1,916 violations at first, 1,000 jumpers and 14,746 diodes
in five rounds, 55 left to the detailed route) the stage ended at +0.062 ns of setup and +0.061 ns of hold.

R13's global route first stopped in the antenna repair: a diode was to join
``display1/sram_drive_addr0_2_15700``, an SRAM pin net marked ``dont_touch`` (ODB-0373). R12's own
global route and its route stage's antenna rounds had not needed such a diode. The antenna repair
now lifts the marks for its own run and sets them again (commit ``ff3b0aa``), and the route stage
lifts them before its antenna rounds (commit ``d1d05c8``); the ECO sets them again on its input.
R13's global route then passed: +0.133 ns of setup and +0.055 ns of hold after the antennas.

Detailed route (R12)
--------------------

0 violations; antenna rounds after routing found 133, 13 and 7 nets.

ECO (R12)
---------

The ECO read the extracted parasitics of R12's ``6_final`` at ss, tt and ff: setup +0.373 ns and
hold +0.039 ns before repair (R11: -0.688 and +0.029 ns).

==================================  ==============================================
step                                result
==================================  ==============================================
design repair                       468 slew and 98 capacitance violations, 416 cells resized, 111 buffers in 289 nets
setup repair                        +0.443 ns (one resize)
hold repair                         98 buffers, +0.100 ns on the estimate
repair on the new global routes     98 slew and 33 capacitance violations, 89 resized, 51 buffers; setup +0.397, hold +0.100
antenna repair at global route      marks lifted and set again on 532 nets
repair after the diodes             2 cells resized
==================================  ==============================================

R13 after routing
-----------------

R13's route stage lifted the marks on 532 nets before its antenna rounds (``detail_route: dont_touch
lifted on 532 nets``) and ended with 0 violations. Its ``6_final``, extracted at tt with the nominal
rules and measured with ``make clock-tree`` at the typical corner alone (no ECO):

=====================  ==========================================  ===========================
figure                 R13, routed, tt                             R11, after the ECO, tt
=====================  ==========================================  ===========================
core clock-pin slew    143.5 ps, 0 of 8,011 pins over 150 ps       164.2 ps, 12 pins over
core insertion, skew   2.381 ns, 0.334 ns                          \-
lane clock-pin slew    89.4 ps at most                             \-
=====================  ==========================================  ===========================

The leaf buffer move is in the flow from commit ``54c12da`` on, after R12, so R12's figures do not
include it.

ECO, the rest (R12)
-------------------

The ECO's detailed route ended with 0 violations, and its antenna rounds found 94, 11, 1 and 1 nets
(0 left at the end). The ECO's last step, the clock orphan step, then stopped: no clock pin was
left unconnected (``clock_orphans: 0 clock pins joined``), but the step compared pin counts taken
before the fillers' removal, so the supply nets counted as changed and it routed again and stopped
on two reset pins without an access point (DRT-1231). Commit ``a107790`` compares signal nets only,
after the fillers' removal. The two remaining steps of the ECO target (the orphan step, now
``eco_clock_orphans: nothing to join``, and the finish and GDS of the ``eco`` variant) were then run
as the target's own recipe lines printed by ``make -n``, on the ECO's database, and the three steps
of the ``signoff`` target (the sign-off run with ``--record``, then ``make views`` and
``make own-checks`` on 4 threads) were started side by side instead of one after the other, since
the sign-off run reads no view.

Sign-off (R12)
--------------

``signoff run signoff/shelf_acq.toml -j 8 --record`` on the ``eco`` database ended in SIGNOFF FAIL:
26 checks passed; ``slack`` failed only because the pending rows for setup and hold had nothing
left under them (both rows are removed since); ``clocks`` and ``electrical`` are open on their
pending rows.

=============  ==================================================  ==========================
check          R12                                                 R11
=============  ==================================================  ==========================
setup          +0.092 ns at ss (func), +0.602 ns (shift)           -0.590 ns
hold           +0.079 ns at ff, +0.153 ns at tt                    -0.005 ns at ff, -0.047 tt
clock slew     171.9 ps at tt, 14 pins (one leaf net)              164 ps, 12 pins
electrical     180 slew and 3 capacitance pins at ss               179 and 4
power          130.4 mW                                            131.3 mW
cell area      719,848 um2                                         720,355 um2
=============  ==================================================  ==========================

The 14 clock pins over 150 ps are those of the leaf net that R13 treats. Of the 180 slew pins, 168
are antenna diode pins on a few repeater nets with 24 to 46 diodes each (``bank4/net13737`` behind
a ``buf_4``, 46 diodes, 385 fF against 353 fF and 1.759 ns at ss; ``net14822`` with 38,
``reg_block/net12015`` with 33, ``search_fetch/net13717`` with 24); the others are the loads and
drivers of those nets. The ``scan_mode`` net of R11 is buffered in R12 and is not among them.
Lock, design, size, structure, bench, coverage, crossings, antenna, grid, gatesim, mutants (27 of
30), macros, placement, power, equiv, parasitics, corners, rtl, IR drop, constrained, exceptions,
sdc, routing, LVS, DRC and goals pass.

Own checks (R12)
----------------

``make clock-tree`` on the signed-off database: ``core_clk`` 4.309 ns of insertion (miss) and
0.680 ns of skew at ss, 2.394 and 0.354 ns at tt with 171.9 ps of clock-pin slew on 14 pins
(miss), 1.555 and 0.213 ns at ff; every lane tree within 2.211 and 0.196 ns at ss. Gray buses at
most 1.131 ns of delay and 0.848 ns of spread at ss; SRAM input pins 0.123 ns at ss and 0.054 ns at
ff (estimates); utilization 50.61%. The scan shift simulation, the four-state reset check, the fixed latencies,
the view checks and the model checks of both modes passed, and every -bad twin refused its damaged
input, ``fixed-latency-bad`` included (bank 5's ``din0[7]`` and ``trig_pos[2]``). ``make
own-checks`` therefore failed on ``clock-tree`` alone. The model check's tables are in the report
*Model check figures* (``make model-report``).
