R10 and R11: full runs with the SRAM pin drivers and the core tree of our own
=============================================================================

Both runs start from synthesis of the frozen RTL with every change of the closure work in the flow:
a ``buf_4`` beside every SRAM input pin (placed after global placement, pin nets kept from repair),
the trigger pins moved over ``segment_ctrl``, ``scan_en`` under the shift budget in the flow's
constraints, the core tree of our own (run R09) and the ECO's repair on the new global routes. R10
was built first. Its tree stage showed the findings of the clock review (K1 to K10 in the design
review), and R11 took its placement unchanged and built the tree again with the fixes, from the
tree stage on. R10 was stopped in the antenna rounds of its detailed route, and its database is not
used further.

Placement and tree
------------------

The placement adds 532 SRAM pin drivers, all within 10 um of their pins, and ``repair_design``
2,303 buffers in 326 nets. At the tree stage, with placement parasitics and each corner in its own
session (``make clock-tree`` and the same figures at tt):

=========  =============================  =============================
figure     R10                            R11
=========  =============================  =============================
core ss    4.713 ns insertion, 0.354 skew 4.054 ns insertion, 0.340 skew
core tt    2.679 / 0.169, slew 0.145 max  2.340 / 0.181, slew 0.145 max
core ff    1.846 / 0.138                  1.611 / 0.127
lanes ss   2.249 / 0.223 at most          2.249 / 0.223 at most
tap nets   38                             50
delay      2,487 buffers and cells        1,675 buffers and cells
setup      +0.239 ns                      +0.040 ns
hold       +0.069 ns                      +0.071 ns
=========  =============================  =============================

A first attempt of R10 stopped at the tree: the enables of the split gates had lost their buffering
(one ``nand3_2`` drove 26 copies at 6.2 ns of slew, -5.92 ns at a gating check), so ``post_cts.tcl``
now repairs the design right after the tree. A second attempt put leaf buffers into the lane trees
as well and raised the lane skew to 0.454 ns at ss, so the leaf buffers are kept to the core tree.

Routing
-------

R11's global route had no overflow (21.1% of the capacity used). Timing there was -0.356 ns of
setup (TNS -4.975 ns, gating checks of the split gates in ``segment_ctrl``) and +0.032 ns of hold.
Detailed routing took 41 minutes at 14 threads and ended with 0 violations and 0 antenna nets,
after four antenna rounds (112, 19, 2 and 1 nets).

ECO
---

The ECO (``make eco``) read the extracted parasitics of R11's ``6_final`` (setup -0.688 ns, hold
+0.029 ns, 4,151 pins over slew and 216 over capacitance at ss, worst on antenna diodes of weak
nets and on the unbuffered ``scan_mode`` net).

==================================  ==============================================
step                                result
==================================  ==============================================
design repair                       408 cells resized, 121 buffers in 285 nets
setup repair                        -0.688 to +0.054 ns (gating checks in ``segment_ctrl``)
hold repair                         1 buffer
repair on the new global routes     66 cells resized, 45 buffers in 52 nets
antenna repair at global route      1,019 violations, 661 jumpers and 4,840 diodes in five rounds
repair after the diodes             nothing to repair on the placement estimate
detailed route                      0 violations
antenna rounds after routing        87, 6, 1 and 0 nets
left over slew (estimate)           63 pins, all on the ``scan_mode`` and ``scan_en`` nets
==================================  ==============================================

The first attempt stopped after the antenna repair (EST-0104, inconsistent parasitics state) when
the second repair asked for global-route parasitics. The repair after the diodes now estimates from
placement. ``scan_mode`` is held constant in every mode, so repair never buffers its net, and the
floorplan's port buffering skips inputs under case analysis. Its net runs unbuffered from the south
pin to the nine reset bypass gates with 29 antenna diodes on it (3.1 ns of slew at ss).

Clock pins dropped by the tree builder
--------------------------------------

The first sign-off attempt on R11 failed its structure check: five gate copies had no clock
(``readout/slot[0].slot_gate/cell_10`` and four more). Each shared its exact point with another
copy before the tree, and the tree builder kept only one of two coincident sinks. The copies now
never share a point, a hook after the tree joins any clock pin left unconnected to the clock net of
its nearest sibling, and an ECO step does the same on the routed database. On R11 that step joined
the five pins, each to the net of the copy it had shared its point with (3.2 to 11.4 um away), and
routed their nets again. The router stopped once on a pin without an access point on an untouched
net (DRT-1231, ``search_fetch/result_entry[27].entry_gate/cell_9/CLK``), whose net was then routed
again too: 8 nets, 0 violations, 0 antenna nets.

Sign-off (R11)
--------------

The whole sign-off run on the patched ``eco`` database (commit ``e6f74fb`` with the orphan step of
the next commit) ended in SIGNOFF FAIL and recorded its figures in ``signoff.csv``. Lock, design,
size, bench, coverage, structure, placement, crossings, mutants (27 of 30), antenna, gatesim,
power, grid, equiv, macros, parasitics, corners, rtl, IR drop, constrained, exceptions, sdc,
routing, LVS, DRC and goals pass. Port-register skew now passes (0.515 ns figure, within the rule),
so its pending row is removed.

=============  ============================================  ======================
check          R11                                           R08
=============  ============================================  ======================
setup          -0.590 ns at ss, 264 endpoints (gating)       +0.111 ns
hold           -0.047 ns at tt, -0.005 ns at ff (3 paths)    +0.040 ns
clock slew     164 ps at tt, 12 pins                         623 ps, 2,188 pins
port skew      pass                                          1.152 ns
electrical     179 slew and 4 capacitance pins at ss         532 and 28
IR drop        0.21% (3.8 mV) at 131.3 mW                    0.16% at 103.6 mW
cells          76,648 placed, 50.6% utilization              74,670, 49.8%
=============  ============================================  ======================

Own checks: ``make clock-tree`` 4.685 ns and 0.820 ns at ss (miss), 1.697 and 0.296 ns at ff,
lanes pass. SRAM input pins 0.123 ns at ss and 0.054 ns at ff against 0.25 ns (estimates). Gray
buses, utilization (50.6%), scan shift, four-state reset, fixed latencies, the view checks and the
model check pass, and every -bad twin refused its damaged input except ``fixed-latency-bad``, which
exited with an error that was not read before this record.
