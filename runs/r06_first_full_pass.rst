R06: first full pass to GDS and the first whole sign-off run
============================================================

The design went from synthesis to GDS at full size with the floorplan of R04 and the clock tree
settings of R05, at 8 threads (12 for detailed routing), and then through one whole
``signoff run`` in both modes at the slow, typical and fast corners. The sign-off figures below
are the run's own, on ``6_final`` of the main flow variant, from commit ``df4730e``.

Flow
----

=====================  ==========  ===========================================================
stage                  time        result
=====================  ==========  ===========================================================
synthesis              42 s        46,871 instances, 3,072,960 um2 with the macros
floorplan              1 min       2977 x 2288 um core, 45.1% at start, top edges on cell lines
global placement       5 min       routability and timing driven, density 0.5
clock tree and repair  2 min 21 s  WNS +0.459 ns, hold +0.080 ns, 1,810 hold buffers
global route           5 min 49 s  no overflow, 178 hold buffers, WNS +0.179 ns, hold +0.031 ns
detailed route         45 min      0 violations, antennas 121, 1 and 0 in three rounds
finish                 3 min       fill, final report, GDS
=====================  ==========  ===========================================================

Two problems were fixed on the way. The tree builder's non-default rule on 364 clock root nets made
the global router count 200 tracks for one net in one cell beside the banks
(``capacity:8 usage:200 overflow:192``), so those nets are routed with the default rule. Repairing
hold after the antenna diodes stopped with ``EST-0104 inconsistent parasitics state``, so hold is
repaired before them.

Antenna repair at global route placed 15,282 diodes in five rounds and left 80 violations, which
the router's own repair cleared with 535 more diodes.

Sign-off
--------

=============================================  ============================================
check                                          result
=============================================  ============================================
lock, design, bench, coverage, size            pass
gatesim (synthesized and final netlists)       pass, 24 of 24
equiv, rtl, structure, crossings               pass
placement, macros, grid, routing, antenna      pass, 0 router violations
power, ir                                      103.3 mW (56.0 mW macros), drop 0.16% (2.9 mV)
drc, lvs                                       pass (SRAMs as black boxes)
sdc, constrained, exceptions, corners          pass
goals                                          16 samples a cycle, 1,035 cycles a record
mutants                                        open: 83% (25 of 30), bar 85%
slack                                          fail: setup -0.267 ns at ss (8 endpoints),
                                               hold -0.037 ns at ff (2 endpoints)
electrical                                     fail: 3,577 pins over 1.5 ns slew at ss,
                                               180 over capacitance
clocks                                         fail: clock pin slew 612 ps at tt (limit 150),
                                               port register skew 1.129 ns at ss (limit 0.5)
=============================================  ============================================

The setup misses are the half-cycle captures of port-0 read data (review row R7). The worst runs
from ``bank1/macro/dout0[22]`` through eight repeaters to ``readout/group[0].word[54]``, whose
last buffer (``buf_2``) drives 33 loads at a slew of 1.9 ns::

    bank1/macro/dout0[22] (sky130_sram_2kbyte_1rw1r_32x512_8)   12.5842 ^
    readout/place12768/X (sky130_fd_sc_hd__buf_2)      33  252.5 fF  1.9110  16.1545 ^
    readout/group[0].word[54]$_DFF_P_/D                                    16.2574 ^
    slack (VIOLATED)                                                      -0.2672

The slew misses are nets that antenna diodes and routing loaded after the last design repair, the
worst being the core reset tree (3.7 ns at a diode). These are closed by the ECO of R07.

The clock misses are the tree's. At the typical corner 2,197 of 10,319 clock pins see more than
150 ps, almost all behind the leaf buffers of gated subtrees (the 32 segment record entries, the
readout and search captures), each driving 13 to 19 flops spread over a wide area. A trial with
leaf clusters of 12 flops within 40 um gave 2,029 pins over, against 1,987 for the flow's setting
on the same placement, so the leaf settings alone do not close it. The port registers' skew
follows from the tree's 2.4 ns of skew at ss.

The project's own checks on this database: both fixed latencies, the four-state reset check and
the scan shift through all twelve chains passed; the Gray buses passed at both corners (delay at
most 1.13 ns, spread at most 0.97 ns at ss); the clock tree check failed on ``core_clk`` as in R05.
