R47: the mended reopen match laid out afresh
============================================

The RTL after release 1.3 mends the reopen match and the size code of the record ports (design
review, rows P4 and P5). The change reaches ``segment_ctrl``, ``search_fetch`` and ``readout``, so
we lay the whole design out again from its RTL with release 1.3's flow, touch-up stage included.

The run
-------

``make eco NUM_CORES=12`` in a clean clone of ``815c5a5`` with an empty build folder under
``/var/cache`` (01:35 to 05:32), pinned to twelve cores beside the bench work on the other three. A
first start at ``7eb81b4`` was stopped by hand in placement once the bench had found the size-code
fault (row P5). The clone was then fast-forwarded to ``764db0b``, whose changes reach only the
bench, the model and the documents, and ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=12``
started at 05:36. make reused every flow and ECO stage and merged the base GDS again.

=======================================  ===========  =====================================
stage                                    ended        figures
=======================================  ===========  =====================================
synthesis                                01:36        47,652 cells at ``PATTERN_LENGTH`` 8
                                                      (R45: 47,379)
placement                                01:54
clock tree                               02:00        setup +0.415, hold +0.049 ns
global route and repair                  02:13        setup +0.182, hold -0.018 ns (a scan
                                                      shift path into ``readout/gather_word``
                                                      at ff, on the router's estimate)
detailed route with antenna rounds       03:23        0 violations, 0 antenna nets
finish                                   03:29
ECO (extraction 03:30, repair, route)    05:15        start -0.149 / +0.017 ns, 414 slew
                                                      misses, 177 hold buffers, 15,711 old
                                                      diodes removed, 3,358 + 334 + 33 + 1 +
                                                      2 diodes, antenna rounds 100 and 5;
                                                      closing setup +0.068, hold +0.044 ns on
                                                      its own max-RC extraction (R45: +0.273,
                                                      +0.068)
touch-up                                 05:25        no driver within 5% of its capacitance
                                                      limit, no clock gate within 10% of the
                                                      clock-pin slew limit, so nothing changed
fill and GDS of the ``eco`` variant      05:32
=======================================  ===========  =====================================

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=12`` at ``764db0b`` from 05:36, beside the views and
the own checks, ended at 06:39 in SIGNOFF PASS (28 checks passed; ``lock`` not applicable, since
the clone stood outside the work folder that holds the lock): ``design``, ``size``, ``bench``,
``structure``, ``coverage``, ``crossings``, ``placement``, ``mutants`` (the same three survivors),
``equiv``, ``antenna``, ``gatesim``, ``grid``, ``parasitics``, ``electrical``, ``corners``,
``slack`` (42 items), ``power``, ``macros``, ``rtl``, ``ir``, ``clocks``, ``constrained``,
``exceptions``, ``sdc``, ``routing``, ``lvs``, ``drc`` and ``goals``. ``record`` wrote the run's 16 figures to
``runs/signoff.csv``.

=========================================  ===================  ===================
figure (sign-off)                          R46                  R47
=========================================  ===================  ===================
setup, func, ss                            +0.271 ns            +0.065 ns
setup, shift, ss                           +0.625 ns            +0.589 ns
hold, ff (both modes)                      +0.095 ns            +0.073 ns
hold, tt                                   +0.185 ns            +0.158 ns
clock-pin slew, tt                         131.5 ps             134.5 ps
cells after synthesis                      47,379               47,652
=========================================  ===================  ===================

The worst setup path at ss runs from ``segment_ctrl/trigger_sampled`` to the enable of
``entry[3].entry_gate``, as in R45 a ``segment_ctrl`` register into a gate copy's
enable. Its launch clock arrives at 3.71 ns, after three delay buffers that the tree's balancing
put on the feed of ``segment_ctrl``'s registers and a skew cell on their leaf, and its capture
clock at 2.78 ns.

Own checks
----------

The own checks fail on the clock tree. At ss the ``core_clk`` insertion is 4.174 ns against 3.5 ns
(R46: 3.902 ns, the listed miss) and the core skew 0.764 ns against 0.7 ns (R46: 0.529 ns), a new
miss. At tt and ff the core tree passes (2.314 and 1.493 ns of insertion, 0.414 and 0.251 ns of
skew), and its clock-pin slew is 134.5 ps at tt. The lanes (at most 2.211 ns of insertion and
0.251 ns of skew at ss), the Gray buses (at most 1.162 ns of delay at ss), the SRAM input slew
(0.119 ns at ss, 0.052 ns at ff), utilization (50.76%), scan shift, the four-state reset, fixed
latencies and the model checks at every corner pass.

What failed or was not run
--------------------------

* The mended RTL is not signed off, although its sign-off passes: the own clock-tree check misses the core skew as well as the
  listed insertion. The tree's balancing (``flow/clock_balance.tcl``) padded other feeds than in
  R45 from placement estimates, and padded sinks came out of routing as the latest; R48 takes that
  padding out in the touch-up stage (``r48.rst``).
* ``signoff run --release`` was not run, and the hand-off views and the generated reports in
  ``doc/`` were not taken from R47.
* The ECO closes with 0.2 ns less setup slack than R45's on its own extraction, on the path above.
