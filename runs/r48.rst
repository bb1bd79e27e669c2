R48: the mended RTL with the clock trim, the closing run of release 1.4
======================================================================

R47 laid out the RTL after release 1.3 (review rows P4 and P5) and signed off, but its own clock
check missed the core skew (0.764 ns against 0.7 ns) and came in slower on the listed ``core_clk``
insertion (4.174 ns) than release 1.3 (3.902 ns), behind padding that the tree's balancing put on
from placement estimates. R48 is the same layout with the touch-up stage's clock trim of
``b4a57ba`` (the specification's clock section), from an empty build folder.

The run
-------

``make eco NUM_CORES=12`` in a clean clone of ``b4a57ba`` with an empty build folder under
``/var/cache``, pinned to twelve cores, from 22:17 to 00:31 (2 h 14 min). An earlier run of the same
touch-up on R47's repaired database was lost with its build folder before its figures were
recorded, so none of its figures are used here. Every stage up to the repaired database came out
as in R47: the same figures at the tree (setup +0.415, hold +0.049 ns), at global route (+0.182,
-0.018 ns), at the ECO's start (-0.149, +0.017 ns), 107 and 70 hold buffers, the same diode counts
and the ECO's closing +0.068 and +0.044 ns on its own extraction. Only the touch-up differs.

=======================================  ===========  =====================================
stage                                    ended        figures
=======================================  ===========  =====================================
synthesis                                22:18        47,652 cells at ``PATTERN_LENGTH`` 8
                                                      (sign-off's count)
placement                                22:23
clock tree                               22:27        setup +0.415, hold +0.049 ns
global route and repair                  22:31        setup +0.182, hold -0.018 ns
detailed route, antennas, finish         23:03        0 violations, 0 antenna nets
ECO (extraction, repair, route)          00:09        closing setup +0.068, hold +0.044 ns
                                                      on its own max-RC extraction
touch-up findings (extraction at three   00:13        no driver within 5% of its capacitance
corners)                                              limit, no clock gate within 10% of the
                                                      clock-pin slew limit; clock trim: 55
                                                      padding cells (below)
touch-up                                 00:27        hold after the edits -0.036 ns on 102
                                                      endpoints, repaired to +0.101 ns with
                                                      101 cells added or resized; setup
                                                      +0.068 ns before and after; 223 nets
                                                      routed again in one attempt, 0
                                                      violations, 0 antenna nets
fill and GDS of the ``eco`` variant      00:31
=======================================  ===========  =====================================

The clock trim
--------------

The slow findings walked the tree from all 8,041 ``core_clk`` sinks (2,948 leaf drivers, 51 taps)
on the repaired database's ss extraction, with a measured delay buffer stage of 0.215 ns (the mean
of 70 stages). With TOUCHUP_CLOCK_LATEST at 3.82 ns they took out 55 padding cells: one delay buffer
at each of eleven taps (``core_clk_feed_10_gates_0``, ``_12_gates_0``, ``_01_registers_0``,
``_11_registers_0``, ``_31_gates_1``, ``_32_registers_0``, ``_31_registers_0``, ``_22_gates_7``,
``_32_gates_1``, ``_22_gates_4`` and ``_10_registers_0``) and 44 leaf delay cells, among them those
ahead of the ``search_fetch`` and ``readout`` capture gates behind R47's latest sinks. By the
measured arrivals the latest sink would then come in at 3.858 ns and the skew at 0.606 ns, with one
leaf driver over 3.82 ns and no padding left on it: the gate copy
``search_fetch/group[1].capture_gate/cell_20``.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=12`` in a clean clone of ``831f7ea`` (whose changes
after ``b4a57ba`` reach only documents and a bench comment) over R48's build folder, from 00:59,
beside the views and the own checks; make reused every flow and ECO stage and merged the base GDS
again. The sign-off run ended at 01:22, the views and the own checks at 01:30:

    SIGNOFF PASS shelf_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================================  ===================  ===================
figure (sign-off)                          R47                  R48
=========================================  ===================  ===================
setup, func, ss                            +0.065 ns            +0.065 ns
setup, shift, ss                           +0.589 ns            +0.589 ns
hold, ff (both modes)                      +0.073 ns            +0.102 ns
hold, tt                                   +0.158 ns            +0.167 ns
clock-pin slew, tt                         134.5 ps             134.5 ps
power                                      133.37 mW            133.03 mW
IR drop                                    not in its record    0.21% (3.78 mV, VSS)
DRC, LVS, routing, antennas                clean                clean
cell area                                  736,705 um2          737,076 um2
wire                                       4.231e6 um           4.231e6 um
=========================================  ===================  ===================

The worst setup path at ss is R47's, ``segment_ctrl/trigger_sampled`` to the enable of
``entry[3].entry_gate``'s copy ``cell_2``. The worst hold path at ff runs from
``lane2/in_word[32]`` to a scan input of ``lane2/slot[10].word[9]``. The mutants keep the three
listed survivors (27 of 30 caught, 20 of 20 of the control set); lines and branches are covered
in full. ``record`` wrote the run's 16 figures to ``runs/signoff.csv``.

``signoff run signoff/shelf_acq.toml --release -j 12 --out build/signoff-release`` on the same
database, in the same clone fast-forwarded to the commit of that record (``16c526a``), from 01:30
to 02:02, beside the reports and pictures:

    SIGNOFF PASS shelf_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` compared the run's 18 figures with ``runs/signoff.csv`` and passed. Release 1.4 is
tagged ``v1.4``.

Own checks
----------

The own checks pass but the clock tree, which misses only the listed ``core_clk`` insertion:

==================  =============================  ==============================
clock               ss insertion, skew (ns)         tt / ff insertion, skew (ns)
==================  =============================  ==============================
``core_clk``        **3.902**, 0.655                2.185, 0.348 / 1.415, 0.206
lanes (worst)       2.211, 0.251                    1.207, 0.111 / 0.797, 0.063
==================  =============================  ==============================

The latest sink at all three corners is ``search_fetch/group[1].capture_word[82]``, behind
``cell_20``. To four places it comes in at 3.9025 ns at ss, against release 1.3's 3.9016 ns
(R46), so the insertion equals release 1.3's at the specification's precision and is 0.9 ps later
at four places. The clock-pin slew is 134.5 ps at tt with no pin over. The Gray buses (at most
1.162 ns of delay and 0.787 ns of spread at ss), the SRAM input slew (0.119 ns at ss, 0.052 ns at
ff), utilization (50.77%), scan shift, the four-state reset, the fixed latencies, the views check
and the model checks in both modes at ss, tt and ff pass, and every ``-bad`` twin refused its
damaged input. The views, the three generated reports in ``doc/`` and the two pictures come from
R48's database (``make backend-report model-report integration-report REPORT_RUN=R48
REPORT_COMMIT=b4a57ba``, ``make picture``, ``make clock-picture``).

Why the latest sink came in 0.045 ns later than the findings said
------------------------------------------------------------------

Own timing at ss on the final database and the views' extraction (an openroad session, not a make
target) gives the path to the latest sink: root buffer out at 0.632 ns, trunk
``core_clk_trunk_00_1`` at 1.645 ns, feed ``core_clk_feed_11_gates_0`` at 2.533 ns, leaf buffer
``clkbuf_3_7__f_core_clk_feed_11_gates_0_clk`` at 3.186 ns, ``cell_20``'s clock input at
3.317 ns, its output at 3.900 ns. The leaf net of that buffer took eight of the trimmed gates'
inputs when their delay cells came out, and the touch-up routed it again as a whole: 0.13 ns of
wire now lie between the buffer's output and ``cell_20``, a gate that the trim did not touch. The
findings count each trim's own saving and not the new route of the net that a trim joins.

A trial on a copy of the same repaired database, not committed, also split that gate in the slow
findings (a second copy taking four of its eight registers). It came out worse: 4.072 ns of
insertion and 0.816 ns of core skew at ss, since the leaf net, now with fourteen loads and routed
again, put 0.37 ns of wire ahead of the gate copies (``group[0].capture_gate/cell_31``'s
clock input at 3.426 ns against 3.317 ns here).

What failed or was not run
--------------------------

* The ``core_clk`` insertion still misses the specification's 3.5 ns at ss (3.902 ns), the listed
  miss.
* The touch-up routes a joined clock net again as a whole, and its findings do not estimate that
  route. Keeping the joined net's old wires and routing only the new connection was not tried.
* The whole flow has not been run in one piece from an empty build folder at the closing commit;
  R48's flow ran at ``b4a57ba`` and its sign-off at ``831f7ea``, whose later changes reach no flow
  input.
