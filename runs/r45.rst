R45: the closing run of release 1.3, laid out afresh
====================================================

Release 1.3 is release 1.2's design with the trigger holdoff in the RTL and the reopen, gap and
port-0 rules of the interface notes met (design review, rows P1 to P3). The holdoff had been made
as a functional ECO on release 1.2's routed database (runs R30 to R44), whose goal on nets routed
again it missed in its closing run R43. The three port rules change ``segment_ctrl`` and
``write_interleaver``, which the layout already held, so the whole design is laid out again from
its RTL with release 1.2's flow, and the ECO's scripts leave the build.

The run
-------

``make eco NUM_CORES=12`` in a clean clone of ``bf72836`` with an empty build folder under
``/var/cache`` (13:21 to 17:34), on a new machine of 15 cores, beside the testbench work and a CI
run pinned to three other cores. The clone was then fast-forwarded to ``1d7f52c``, whose changes
reach only the testbench, the model, the documents and one written reason of the sign-off
configuration, and ``make signoff SIGNOFF_FLAGS=--record
NUM_CORES=12`` ran the sign-off beside the views and own checks (from 17:34); make reused every
flow and ECO stage and merged the base GDS again (30 s). Nothing was stopped by hand.

=======================================  ===========  =====================================
stage                                    ended        figures
=======================================  ===========  =====================================
synthesis                                13:23        47,389 cells at ``PATTERN_LENGTH`` 8
placement                                13:39
clock tree                               13:47        setup +0.521, hold +0.075 ns
global route and repair                  13:59        setup +0.415, hold +0.047 ns
detailed route with five antenna rounds  15:31        0 violations; 7,497 + 3,862 + 2,330 +
                                                      864 + 409 diodes at global route, 242,
                                                      37, 12, 4 and 2 in the rounds
finish                                   15:37
ECO (extraction 15:39, repair, route)    17:28        start +0.228 / +0.048 ns, 15,259 old
                                                      diodes removed, 3,163 + 282 + 26 + 4
                                                      diodes, antenna rounds 158, 21 and 1;
                                                      closing setup +0.273, hold +0.068 ns on
                                                      its own max-RC extraction
fill and GDS of the ``eco`` variant      17:34
=======================================  ===========  =====================================

Sign-off
--------

The sign-off run (``signoff/shelf_acq.toml --record -j 12``) ran from 17:34 to 18:43, beside the
views and the own checks, and ends in SIGNOFF FAIL on two checks:

    SIGNOFF FAIL shelf_acq (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

* ``electrical``: one pin over its capacitance limit at ss in both modes, ``wire18763/X`` at
  81.73 fF against 81.49 fF. ``wire18763`` is a ``buf_1`` that the ECO's wire split put on
  ``segment_ctrl/_03424_``; the ECO's own closing extraction read the net within the limit.
* ``clocks``: clock-pin slew at tt 155.8 ps against 150 ps on 10 of 10,371 pins in both modes,
  the worst on ``search_fetch/pattern_match/stage1_range[93]``. Its clock net comes from the gate
  copy ``search_fetch/pattern_match/compare_gate/cell_25`` (``sdlclkp_4``), which drives ten
  ``sdfxtp_1`` flops over 40 by 52 um. Whether the other nine pins over are its nine other sinks
  was not checked, and the cause (the gate copy's input slew, its wire, or its placement) is not
  yet traced.
* Every other check passes: ``slack`` (42 items), ``equiv``, ``rtl``, ``routing``, ``drc``, ``lvs``, ``antenna``, ``ir``, ``power``, ``parasitics``, ``corners``, ``sdc``, ``constrained``, ``exceptions``, ``crossings``, ``structure``, ``placement``, ``macros``, ``grid``, ``size``, ``goals``, ``bench``, ``coverage``, ``mutants`` (the same three survivors as R28) and ``gatesim``; ``record`` wrote the run's 16 figures to ``runs/signoff.csv``.

=========================================  ===================  ===================
figure (sign-off)                          R28                  R45
=========================================  ===================  ===================
setup, func, ss                            +0.230 ns            +0.271 ns
setup, shift, ss                           +0.515 ns            +0.625 ns
hold, ff (both modes)                      +0.073 ns            +0.095 ns
hold, tt                                   +0.163 ns            +0.185 ns
clock-pin slew, tt                         136.5 ps             **155.8 ps**
pins over capacitance at ss                0                    **1**
power                                      133.56 mW            135.62 mW
IR drop                                    0.21% (3.78 mV)      0.21% (3.80 mV)
DRC violations                             0                    0
cells after synthesis                      46,861               47,379
cell area                                  736,215 um2          740,630 um2
wire                                       4.360e6 um           4.324e6 um
mutants, control mutants                   90%, 100%            90%, 100%
=========================================  ===================  ===================

The worst setup path is again a ``segment_ctrl`` register to a clock gate copy's enable
(``segment_size_log2[1]`` to ``entry[25]``'s gate).

Own checks
----------

The own checks (``make own-checks``, beside the sign-off) pass but the clock tree:

* ``core_clk`` insertion 3.902 ns at ss against 3.5 ns, the listed miss (R28: 3.976 ns), with the
  core skew met (0.529 ns at ss, R28: 0.649 ns); 2.178 ns at tt and 1.415 ns at ff.
* ``core_clk`` clock-pin slew at tt 155.8 ps on 10 of 8,043 pins against 150 ps, the same pins as
  sign-off's ``clocks``.
* The lane clocks at most 2.150 ns of insertion and 0.200 ns of skew at ss; Gray bus delay and
  spread at most 1.133 and 0.831 ns at ss; SRAM input slew 0.121 ns at ss and 0.053 ns at ff;
  utilization 50.84%.
* Scan shift (all twelve chains in both modes), the four-state reset, fixed latencies (acquisition
  4 cycles, trigger 3), the model checks in both modes at ss, tt and ff, the views' GDS and abstract checks pass, and every
  ``-bad`` twin refused its damaged input (``views-missing-input`` included).

What failed or was not run
--------------------------

* Release 1.3 is not signed off and is not tagged. The two sign-off misses and the clock-pin slew
  need closure on the routed database (a scripted ECO stage: a larger driver for ``wire18763``,
  and the gate copy's clock net), then the sign-off again. Neither was started: the session's time
  ran out with the sign-off.
* ``signoff run --release`` was not run, since the sign-off failed.
* The hand-off views and the three generated reports in ``doc/`` are R45's, from a database that
  is not signed off.
