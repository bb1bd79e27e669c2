R09: core clock tree trials
===========================

Run R08 left ``core_clk`` at 6.850 ns of insertion and 2.576 ns of skew at ss after routing, with
2,188 clock pins over 150 ps of slew at tt. We built the tree again on the placed database of run
R08, one change set at a time, and judged each at the tree stage with placement parasitics, each
corner in a session of its own (``make clock-tree`` and the same figures at tt). The trials ran as
the flow's tree stage on copies of ``3_place.odb``, without timing repair.

A trace of the latest sink in R08 shows where the time went::

    core_clk_root                  clkbuf_16   (1458,8)     0.578
    clkbuf_0_core_clk_tree         clkbuf_16   (1769,1273)  1.213
    clkbuf_1_1_0_core_clk_tree     clkbuf_16   (1972,1129)  1.704
    delaybuf_20 .. delaybuf_16     clkbuf_16   5 stages     2.513 to 5.198
    clkbuf_leaf_12_core_clk_tree   clkbuf_16   (2248,1126)  5.487
    ...upper_gate/cell             sdlclkp_4   (2196,1085)  6.003
    clkbuf_2_0__f_...upper_clk     clkbuf_16   (1934,1107)  6.830

Five delay buffers (3.1 ns) matched this gated branch to the register tree, which itself was
padded by four delay buffers at the root to match the deepest gated subtree.

=====  ============================================================  ==============  ==============  =======  ==============
trial  change                                                        ss ins / skew   tt ins / skew   tt over  ff ins / skew
=====  ============================================================  ==============  ==============  =======  ==============
t0     R08's flow (stock tree, x4 gates, root buffer)                6.537 / 2.235   3.759 / 1.309   2,005    2.590 / 0.907
t1     gates split, at most 12 registers within 120 um               6.004 / 1.779   3.459 / 1.018   19       2.385 / 0.703
t2     gates split, at most 24 within 300 um                         5.918 / 1.747   3.514 / 1.118   19       2.460 / 0.807
t3     t2 and ``-no_insertion_delay``                                5.510 / 1.990   3.179 / 1.093   15       2.187 / 0.722
t4     t2 and ``-balance_levels``                                    5.918 / 1.747   3.514 / 1.118   19       2.460 / 0.807
t8     t1, no insertion delay, buffers every 800 um                  5.167 / 1.744   2.980 / 0.966   16       2.045 / 0.647
tA     own trunk to 16 tile taps, gated nets listed to the builder   4.966 / 2.065   2.852 / 1.191   73       1.942 / 0.803
tD     tA, split gates drive their clusters directly                 4.560 / 1.659   2.630 / 0.969   105      1.794 / 0.656
tF     tD, registers and gates on separate tap nets, tap balance     5.052 / 0.847   2.917 / 0.483   73       2.000 / 0.318
tH     tF, groups over 400 sinks halved, relay on the trunk          5.082 / 0.892   2.958 / 0.549   72       2.057 / 0.402
tK     tH without the relay, leaf buffers on inner tree nets         4.631 / 0.928   2.687 / 0.569   40       1.857 / 0.410
tL     tK and leaf-driver balance with clock delay cells             4.685 / 0.274   2.701 / 0.186   40       1.872 / 0.152
tM     tL and leaf buffers on leaf nets wider than the limit         4.721 / 0.371   2.698 / 0.196   0        1.854 / 0.135
=====  ============================================================  ==============  ==============  =======  ==============

"tt over" counts core clock pins over 150 ps of slew at tt. With ``-no_insertion_delay`` (t3, t8)
the lane trees lost their gate balance (t8: lane skew about 1.07 ns at ss), so that option was dropped.
``-balance_levels`` changed nothing. A relay halfway along each quadrant's trunk wire (tH) cost
0.5 ns against the single long wire. The split gates took the slew misses from about 2,000 to under
20 pins at tt, and the tree of our own took about 2 ns of insertion off. The balance passes took
the skew from 1.7 to about 0.3 ns. Registers that the tree builder left on inner buffers or on wide
leaf nets were the last pins over 150 ps.

Trial tM became the flow (``flow/clock_gates.tcl``, ``clock_trunk.tcl``, ``clock_leaves.tcl``,
``clock_balance.tcl``), with the leaf buffers kept out of the lane trees, where they had raised the
lane skew to 0.454 ns at ss. On the placement of run R10 the tree stage gives:

=========  ==============  ==============  ==============  =======================
clock      ss ins / skew   tt ins / skew   ff ins / skew   tt slew (max, over 150)
=========  ==============  ==============  ==============  =======================
core_clk   4.713 / 0.354   2.679 / 0.169   1.846 / 0.138   0.145 ns, 0 pins
lanes      2.249 / 0.223   1.256 / 0.103   0.850 / 0.069   0.091 ns, 0 pins
=========  ==============  ==============  ==============  =======================

Skew, clock-pin slew and the lane targets are met at the tree stage with placement parasitics.
Insertion at ss stays over 3.5 ns: the derivation in the specification's clock section puts the
floor at about 3.4 to 3.8 ns for any tree that reaches 8,000 sinks from an edge pin, and our tree
lies about 1 ns above it because every tap is raised to the deepest local trees of the
``segment_ctrl`` column. The three attempts on insertion are the stock tree tuned (R05, 6.2 ns),
split gates with the stock tree (t1 to t8, 5.2 to 6.0 ns) and the tree of our own (tA to tM, 4.6
to 5.1 ns).

On the placement of run R10 the tree adds 2,662 gate copies, 2,487 delay buffers and clock delay
cells (2,311 of 2,994 leaf drivers delayed) and 280 leaf buffers to the design. A first full run with the new tree stopped on an enable net of a split
gate (26 copies on one ``nand3_2``, 6.2 ns of slew, -5.9 ns of gating check), so the enables are
now repaired again right after the tree. Port-register skew was not measured in these trials.
