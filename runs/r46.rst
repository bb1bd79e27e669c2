R46: the touch-up stage on R45's database, the closing run of release 1.3
==========================================================================

R45 laid release 1.3 out afresh and ended in SIGNOFF FAIL on two near misses that its ECO's own
estimates had not seen: ``electrical`` (``wire18763/X``, a ``buf_1`` from the ECO's wire split, at
81.73 fF against 81.49 fF at ss) and ``clocks`` (clock-pin slew at tt of 155.8 ps against 150 ps on
the ten pins behind the gate copy ``search_fetch/pattern_match/compare_gate/cell_25``).

Cause of the clock-pin slew
---------------------------

Traced on R45's final database with its nominal extraction at tt (an own session, not a make
target): the gate copy (``sdlclkp_4``) drives ten ``sdfxtp_1`` clock pins over 40 by 52 um, 48 to
50 fF in all (31 fF of wire, 17 to 19 fF of pins), with 109 ps at its own clock input. The cell's
Liberty table at tt gives 164 ps of output transition at 52 fF, for any input slew up to 0.28 ns, so the copy is simply at
the end of its drive: ten registers within 100 um, the flow's cluster rule (specification, clock
section), can load it past the limit. ``sdlclkp_4`` is the largest gate of the library, so the cure
is a second copy.

The stage
---------

A touch-up stage after the routed ECO (Makefile, touch-up; ``scripts/eco_touchup_find.tcl`` and
``scripts/eco_touchup.tcl``). The ECO now writes ``5_1_repair.odb``; the stage extracts it at ss
(max RC) and tt (nominal), lists from those parasitics

* every driver whose load is within 5% of its Liberty ``max_capacitance`` at ss, to the smallest
  cell of its own family (name but for the drive strength) and footprint that keeps that margin;
  the footprint alone had offered ``clkdlybuf4s25_1`` for ``buf_1`` in the first trial;
* every clock gate whose clock pins come within 10% of the clock-pin slew limit at tt,

then resizes or splits them (a second copy of the gate, with its clock, enable and test inputs,
takes the half of its registers farther from it, and each copy moves to its half's centre),
legalizes only those cells with all others locked, destroys the wires of their nets, and routes
those nets again with the flow's antenna rounds. It writes ``5_route.odb``, which the flow's
finish and GDS of the ``eco`` variant read as before.

On R45's repaired database the findings were:

=====================================================  ==================  ====================
cell                                                   found               edit
=====================================================  ==================  ====================
``wire18763`` (``buf_1``)                              81.73 of 81.49 fF   ``buf_2``
``search_fetch/pattern_match/_08722_`` (``a31oi_2``)   72.02 of 72.34 fF   ``a31oi_4``
``search_fetch/pattern_match/compare_gate/cell_25``    155.8 ps            split, 5 + 5 pins
``search_fetch/pattern_word[0].stored.lower_gate/      143.7 ps            split, 4 + 4 pins
cell_3``
``search_fetch/range_gate/cell``                       143.2 ps            split, 5 + 5 pins
``search_fetch/pattern_match/compare_gate/cell_19``    135.5 ps            split, 5 + 5 pins
=====================================================  ==================  ====================

60,320 output pins were read at ss and 10,391 clock pins at tt; no clock pin over the margin sat
behind any cell other than a clock gate. Legalization moved the ten cells 35.8 um in all (at most
12.8 um).

The run
-------

In the clone of R45 (``/work/release45``, build folder ``/var/cache/shelf_acq/r45``), fast-forwarded
to ``c0227d8``. R45's ECO output ``eco/5_route.odb`` (with its ``.sdc`` and ``_max.spef``) was
renamed by hand to ``5_1_repair.odb``, the name that the ECO now writes, so that make kept every
earlier stage and redid the touch-up and the finish alone.

* First attempt (19:43 to 19:52): the detailed route of the touched nets stopped on
  ``segment_ctrl/entry[0].stamp[30]$_DFFE_PN0P_/RESET_B``, a pin without an access point
  (DRT-1231) 280 um from every changed cell, on a net that was not touched.
* Second attempt (19:56 to 20:18): the same session destroyed that pin's net and routed again. The
  router began that route from 30,522 violations and had 48,496 after its first pass; it was
  stopped by hand. Each attempt is therefore a session of its own: the stage adds the pins that the
  router names to a list and stops, and the Makefile runs it again with their nets routed as well.
* Closing build, ``make eco NUM_CORES=12`` at ``70cbf78`` (20:18 to 20:44; the findings of the
  second attempt, from the same scripts, were kept by make): attempt 1 stopped on the same reset
  pin (20:25), attempt 2 on ``segment_ctrl/entry[23].stamp[13]$_DFFE_PN0P_/RESET_B`` (20:31),
  and attempt 3 routed 27 nets to 0 violations in six passes with no antenna violation (20:38);
  fill and GDS at 20:44. The Makefile now allows five attempts.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=12`` at ``70cbf78`` (20:44 to 21:59; every flow stage
reused, the base GDS merged again), beside the views and the own checks:

    SIGNOFF PASS shelf_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================================  ===================  ===================
figure (sign-off)                          R45                  R46
=========================================  ===================  ===================
setup, func, ss                            +0.271 ns            +0.271 ns
setup, shift, ss                           +0.625 ns            +0.625 ns
hold, ff (both modes)                      +0.095 ns            +0.095 ns
hold, tt                                   +0.185 ns            +0.185 ns
clock-pin slew, tt                         **155.8 ps**         131.5 ps
pins over capacitance at ss                **1**                0
power                                      135.62 mW            135.64 mW
IR drop                                    0.21% (3.80 mV)      0.21% (3.80 mV)
DRC violations                             0                    0
cell area                                  740,630 um2          740,730 um2
wire                                       4.324e6 um           4.324e6 um
=========================================  ===================  ===================

The worst setup path is unchanged (``segment_size_log2[1]`` to ``entry[25]``'s gate copy
``cell_10``); the worst clock pin is now ``readout/slot[6].word[120]`` at 131.5 ps. At ss the
worst capacitance on a standard cell is below the listed SRAM pin's (``bank1/macro/dout0[9]``,
25.6 of 27.56 fF), which the sign-off reports first.

``signoff run signoff/shelf_acq.toml --release -j 12 --out build/signoff-release`` on the same
database and checkout, after the record was committed (``3caf099``), from 21:53 to 22:54, beside the
end of the own checks:

    SIGNOFF PASS shelf_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` compared the run's 18 figures with ``runs/signoff.csv`` and passed. Release 1.3 is
tagged ``v1.3``.

The touch-up's findings script, run by hand afterwards (an openroad session a corner, not a make
target) on R46's final database with the views' extractions, finds nothing left within its
margins: none of 60,324 output pins within 5% of its capacitance limit at ss, and none of 10,391
clock pins within 10% of the clock-pin slew limit at tt.

Own checks
----------

The own checks pass but the clock tree, which misses only the listed ``core_clk`` insertion:
3.902 ns at ss against 3.5 ns, as in R45 (core skew 0.529 ns at ss, 0.284 ns at tt, 0.180 ns at
ff). The clock-pin slew at tt is 131.5 ps on ``core_clk`` with no pin over (R45: 155.8 ps, 10
over). The lanes (at most 2.150 ns of insertion and 0.200 ns of skew at ss), Gray bus (at most 1.133 and
0.831 ns at ss), SRAM pins (0.121 ns at ss, 0.053 ns at ff), utilization (50.84%), scan shift, four-state reset, fixed latencies,
views and model checks pass, and every ``-bad`` twin refused its damaged input.

What was not run
----------------

* The whole flow in one piece from an empty build folder at the tagged commit: R46 reused R45's
  stages (built at ``bf72836``, whose flow inputs are the same) and renamed R45's ECO output by
  hand. The touch-up's two stops on reset pins without an access point are expected to repeat at
  12 threads, but that was not shown.
