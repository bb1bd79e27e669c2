R08: ECO on the routed database and the second whole sign-off run
=================================================================

The ECO of R07, with its taps left locked and a 20% margin on slew and capacitance, ran again on
``5_route`` of R06 (commit ``a3fc551``), and the whole sign-off run followed on the ``eco``
variant's ``6_final`` (commit ``a480b56``, which changed only records and the pending list).

ECO
---

==================================  ==============================================
step                                result
==================================  ==============================================
design repair                       468 slew and 99 capacitance violations, 124 buffers, 380 cells resized
setup repair                        no violation left after design repair
hold repair                         30 endpoints, 30 buffers
global route                        no overflow
antenna repair at global route      938 violations, 4,354 diodes in four rounds
detailed route                      0 violations
antenna rounds after routing        77, 10, 1, 1, 1 and 0 nets
==================================  ==============================================

Sign-off
--------

Every check of R06 that passed still passes, and placement (taps), slack and antennas pass as
well: setup slack +0.111 ns and hold slack +0.040 ns over both modes and all three corners, 0 router
violations, 0 DRC, LVS clean, IR drop 0.16% (2.9 mV) at 103.6 mW, 74,670 placed cells of
664,795 um2 at 49.8% utilization. The run ended in SIGNOFF FAIL only on the pending rows for slack
and antennas, under which nothing failed any more; they are removed. Two checks stay open, each with a row in the pending list:

=====================  ==================================================  ======================
check                  R08                                                 R06
=====================  ==================================================  ======================
slack                  pass                                                -0.267 / -0.037 ns
antenna                pass                                                pass
electrical             532 slew and 28 capacitance pins over at ss          3,577 and 180
clocks                 623 ps clock slew at tt, port skew 1.152 ns at ss   612 ps, 1.129 ns
mutants                83%, bar 85%                                        83%
=====================  ==================================================  ======================

The remaining slew misses are antenna diodes that the ECO's fresh route placed on weak nets (worst
``ANTENNA_18865/DIODE``, 5.65 ns at ss) and repeaters that design repair sized before their nets
were routed again (worst ``search_fetch/load_slew18175``, 310 fF against 81 fF). A second ECO
round on this database, with its own extracted parasitics, is the next step.

Own checks on this database: scan shift through all twelve chains, the four-state reset check,
both fixed latencies (4 and 3 cycles), the Gray buses (delay at most 1.118 ns, spread at most
0.893 ns at ss) and utilization (49.8%) pass. The core tree misses (6.850 ns and 2.576 ns at ss,
skew 0.924 ns at ff), and so do the SRAM address pins at ss (2.821 ns, an estimate beyond the
view's tables). The ``dout0`` captures have 0.114 ns of setup slack at ss, ``dout1`` 1.528 ns.
