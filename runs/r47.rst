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
synthesis                                01:36        47,662 cells at ``PATTERN_LENGTH`` 8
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

What failed or was not run
--------------------------

* The sign-off run had not ended when this record was written, so no sign-off figure of the
  mended RTL is given here, and the own checks, the views and the ``--release`` run are not read.
* The ECO closes with 0.2 ns less setup slack than R45's on its own extraction. Its worst path was
  not read.
