R05: core clock tree trials
===========================

Run R03 left ``core_clk`` at 6.195 ns of insertion and 1.436 ns of skew at ss. We built the tree
again on one placed database (the first placement of R04) with one change at a time, and measured
each with ``make clock-tree MEASURE_STAGE=4_1_cts`` (placement parasitics, before timing repair).

=====================================================  ===================  ==================
trial                                                  ss insertion / skew  ff insertion / skew
=====================================================  ===================  ==================
clkbuf_16 at the ``core_clk`` pin                      8.312 / 1.573        not measured
same, buffers every 800 um instead of 400              8.198 / 1.596        3.239 / 0.683
clkbuf_16 at the pin and clock gates at x4             6.168 / 1.333        2.551 / 0.658
same, with ``-delay_buffer_derate`` 0 or 0.5           6.168 / 1.333        2.551 / 0.658
clock gates at x4 alone                                6.407 / 1.788        2.552 / 0.781
=====================================================  ===================  ==================

A trace of the latest sink of the first trial shows where the time goes::

    core_clk_root               clkbuf_16   at 1458.2    8.2   0.65 ns
    delaybuf_110 .. 114         clkbuf_16   5 stages           1.27 to 2.48 ns
    clkbuf_2_3__f_core_clk_tree clkbuf_16                      3.43 ns
    delaybuf_29 .. 39           clkbuf_16   10 stages          3.68 to 6.43 ns
    write_gate/cell             sdlclkp_1                      7.40 ns
    clkbuf_1_0__f_...write_clk  clkbuf_16                      8.31 ns

The tree builder places the 95 clock gates and the SRAM clock pins on a tree of their own, with an
average of 2,558 um of wire from the root, and then adds delay buffers (42 to 78 a trial) to the
branches that are shorter than the slowest one. A gate at x1 took 1.0 ns to drive its own subtree,
so every branch was padded to match it. With the gates at x4 the slowest gated branch became
shorter and the padding fell by 2.1 ns. The delay buffer derate changed nothing.

The flow now puts a clkbuf_16 at the pin and takes every gate to x4 before the tree is built. On the
placement of the full run (R06) the tree reached 6.537 ns and 2.235 ns at ss, still far over the
targets of 3.5 and 0.7 ns. The remaining cost is the tree builder's balancing of gated against
ungated branches across the whole die. A tree of our own (a trunk to a few taps, with the gated
subtrees hung at equal depth) is the next step, and the targets stay open until then.
