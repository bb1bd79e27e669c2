R03: scan chains, clock trees and a first global route
======================================================

The placed database of R02 went on through scan stitching, the clock trees, timing repair with the
SDC read again on the built tree, and global routing, at 8 threads. Detailed routing was not
started, because global routing did not converge.

Scan
----

Twelve chains are stitched before the tree: chain k is ``lane_clk{k}`` (587 flops each) and chains
4 to 11 are ``core_clk`` (992 to 1,012 flops, 7,971 in all). No chain changes clock, so no lockup
latch is needed. Each synchronizer's first stage feeds its own second stage, and no chain ends on a
synchronizer or on a flop that drives another domain. The second rule came from this run: chain 1
first ended on a lane buffer entry, whose crossing bound then ran on to ``scan_out[1]`` and missed by
0.80 ns.

Clock trees
-----------

The stock tree gave ``core_clk`` 6.887 ns of insertion and 2.558 ns of skew at ss. Its macro
clustering joined clock gates and SRAM clock pins up to 1,366 um apart into one leaf, and the tree
then delayed every other branch to match. Tighter clusters and repeaters every 400 um
(``CTS_ARGS``) gave the figures below, measured by ``make clock-tree`` one corner a session with
placement parasitics.

===========  ====================  ===========  ===================
clock        ss insertion / skew    limit        ff insertion / skew
===========  ====================  ===========  ===================
core_clk     6.195 / 1.436         3.5 / 0.7    2.457 / 0.609
lane_clk0    2.257 / 0.299         3.0 / 0.5    0.872 / 0.104
lane_clk1    2.171 / 0.332         3.0 / 0.5    0.841 / 0.121
lane_clk2    2.230 / 0.281         3.0 / 0.5    0.866 / 0.103
lane_clk3    2.203 / 0.363         3.0 / 0.5    0.856 / 0.136
===========  ====================  ===========  ===================

The lane trees meet their targets. ``core_clk`` misses both at ss. About 1.1 ns is lost at the port,
where the ``buf_4`` driving cell of the constraints drives 0.34 pF, and about 2.5 ns is delay
buffers that the tree builder adds to balance branches behind the clock gates. The fix is a root
buffer at the pin and a tree built around the clock gates.

Timing and routing
------------------

=====================================  ====================================
figure                                 value
=====================================  ====================================
setup WNS / TNS at ss after repair     -0.508 ns / -248.7 ns
worst hold at ff after repair          +0.077 ns (813 hold buffers)
utilization                            48.90%
standard-cell area                     672,384 um2 (52,221 cells, 55,277 taps)
Gray bus delay at ss                   1.06 to 1.11 ns (limit 6.4)
Gray bus spread at ss                  0.48 to 0.55 ns write, 0.91 to 0.98 ns read (limit 1.0)
global route overflow                  about 2,440 after 20 minutes, not converged
=====================================  ====================================

Every setup miss is on ``scan_en`` into SCE and clock-gate test pins. ``scan_en`` is budgeted from
the mean arrival of ``core_clk`` (about 5.6 ns), while the lane flops are clocked at about 2.1 ns.

Global routing overflowed along the SRAM edges that carry the port-1 pins (``dout1``, ``clk1``,
``addr1``), where the routing cells have a capacity of 1. With the first layer adjustments (met2
0.35, met4 0.10) it stalled at about 3,100. The cause lies in the macro edge positions against the
routing grid and in the channel widths at those edges, so the next run changes the floorplan there
rather than the router's settings.

After stitching, the early sign-off fails: the reset bounds in the ``shift`` constraints match no
path, because ``scan_mode`` holds every reset synchronizer clear in that mode. The constraints
need that fix before the next run.

Not reached in this run: antenna repair, detailed routing, DRC, fill and GDS. The databases are
``4_cts.odb`` and its SDC. The Gray bus figures rest on placement parasitics.
