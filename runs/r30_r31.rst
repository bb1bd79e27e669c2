R30 and R31: the trigger holdoff ECO
====================================

Release 1.3 adds the trigger holdoff (``ACQ_HOLDOFF``) as a functional ECO on release 1.2's routed
database (specification, trigger holdoff ECO). R30 is the series of trials that built the ECO's
scripts on run R28's build folder. R31 is the closing run of release 1.3: the ECO and its sign-off
from a clean checkout.

R30: trials
-----------

Each trial ran ``make holdoff-eco`` on 12 threads over R28's build folder, and stopped or was
stopped at the point below. The edit stage's figures repeated exactly from the second trial on:
32 new and 17 changed registers, 953 cells of the old cones removed (892 gates and 61 antenna
diodes), 1,655 cells added (1,574 gates, 32 flops and 49 buffers from the slew and capacitance
repair), no start cell resized or moved, and 2,590 nets to route again. The repair found no setup
or hold endpoint short of its margins, with or without the scan case analysis.

=====  ==============================================  =============================================
trial  what happened                                   change
=====  ==============================================  =============================================
1      an inverter whose nets all had over 40 pins     wide nets used when a cell has no other
       had no start point                              neighbour
2      ``repair_design`` stopped on RSZ-3006: a        only the untouched nets dont_touch, start
       dont_touch load (every start cell was marked)   cells left free
       blocks buffering on its net
3      the incremental global route stopped on a       the netlist is edited in a session of its own
       segmentation fault after 10 minutes of maze     and saved, and the route starts in a second
       routing; the sweep had destroyed nets while     one, with the nets to route marked by taking
       the incremental route was open                  a pin off and on
4      the detailed router stopped on DRT-1231 on two  the stage is run again from the edited
       reset pins of untouched nets; a second route    database with those nets routed again, in a
       in the same session started from the first's    session of its own (the two pins are now
       state and reached 25,000 violations             known from the start)
5      routed with 8 violations left, all shorts of    new cells start inside ``segment_ctrl``'s
       ``bus_write_data[1]`` with display bank 1 on    region; no global-route capacity on met1 to
       met2: an inverter on that net had started       met3 over the macros
       between ``reg_block`` and ``segment_ctrl`` and
       was legalized at the bank's top edge; then the
       antenna repair stopped on a segmentation fault
6      a global route of every net in place of the     kept incremental; antennas repaired in a third
       incremental one counted the kept wires on top   session after a global route that routes no
       of the layer adjustments, overflowed by 1,151   net
       tracks, and the detailed router had 27,231
       violations after its first pass; stopped
7      starts moved 10 um off any macro (in place of   a start that falls on a macro is taken to the
       the region of trial 5's fix, whose first        cell's loads, the other starts are left as in
       attempt of R31 also stalled at about 175        trials 1 to 5
       violations): the router stalled at about 200
       violations; stopped
8      as 7, with no capacity over the macros only     the capacity cut is dropped
       inside a 20 um inset: the same router figures,
       iteration for iteration, so the cut never took
       effect in the incremental route; stopped
=====  ==============================================  =============================================

R31 showed later (cause, below) that the incremental global route of trials 3 to 5, 7 and 8, and
of R31, routed nothing: the detailed router worked on the old nets alone, along stale guides, and
left the new nets unrouted. The violation counts of those trials describe the old nets only, and
their conclusions on the start points and the macro capacity do not stand.

The sign-off's ``frozen`` check, run on trial 5's edited database, printed the removed cells in
its own naming, from which ``eco/frozen_table.py`` writes the ``[frozen]`` table, and passed with
it: 892 cells removed, 1,655 added, none resized or moved.

R31: the closing attempt
------------------------

R31 ran from a clean clone of ``db6fb1e`` with R28's build folder copied in, without its
``holdoff`` variant folders, on 12 threads (``make holdoff-signoff SIGNOFF_FLAGS=--record
NUM_CORES=12``). Every stage of release 1.2 was reused; of them only the base GDS merge ran again
(17 s, which the flow's own rule redid). A first attempt at ``a92f0d7``, with the new cells' starts
kept inside ``segment_ctrl``'s region, was stopped at about 175 router violations (trial table
above).

The edit stage repeated trial 5's figures, with 52 starts that fell on a macro taken to their
loads. The routing stage stopped once on DRT-1231 at a third reset pin
(``segment_ctrl/entry[2].first[1]``) and was run again with its net routed too. The second attempt
converged slowly and ended after 64 passes with 108 violations, 107 of them shorts of
``reg_block``'s bus nets (``bus_write_data``, ``bus_address``, ``bus_write``) with display banks
0 and 1 on met1 and met2::

    violation type: Short
        srcs: net:bus_write_data\[10\] inst:display0/macro
        bbox = (2313.9600, 1287.0000) - (2314.1000, 1287.8200) on Layer met1

The antenna stage then stopped on the same segmentation fault as trial 5, in the antenna repair
(``RepairAntennas::setDiodeLoc``), after a global route of its own. The stage was therefore run
once more from a run-time copy of ``eco/holdoff_antennas.tcl`` with the repair left out, which
placed filler, wrote the chain report and the figures, and the flow's finish and the sign-off ran
on that database. The sign-off run's verdict was SIGNOFF FAIL, with 14 checks passed. ``make holdoff-signoff`` also failed to copy the patched bench into the build
folder, so the sign-off run's bench checks stopped on a missing file. They were run again beside
it once the copy was made (``--only design,bench,coverage,mutants,gatesim``). The target now makes
the copy.

Results
~~~~~~~

The sign-off run (``build/signoff/shelf_acq-holdoff``) and the bench run beside it
(``build/signoff/shelf_acq-holdoff-bench``) gave the items below. The run does not sign off, and
release 1.3 is not made: no tag was set.

==============================  ======================================================================
check                           R31
==============================  ======================================================================
lock, size, structure           pass
equiv                           pass: the routed netlist equals the patched netlist, register for
                                register (scan held off)
rtl                             pass: the routed netlist against the patched RTL
crossings, sdc, constrained,    pass
exceptions, corners, grid,
macros, placement
frozen                          pass: ports, pins, pin order, outline, placement and clock tree kept
                                but for the 892 removed cells and the 32 new flops; 1,655 cells
                                added, none resized or moved
bench, coverage, mutants        pass (run beside): 12 runs, lines and branches 100%, mutants 27 of 30
                                (90%), control 20 of 20
gatesim                         pass (run beside): all 12 runs on the synthesized and on the routed
                                netlist
routing                         fail: 1,655 nets open, 88 shorts on met1 and more on met2 of the bus
                                nets with display banks 0 and 1, one met2 spacing
lvs                             fail: the same 1,655 opens, 2,517 wires touching the display
                                banks' inner met1
parasitics                      fail: the 1,655 open nets have no or partial parasitics
antenna                         fail: 9 nets (repair left out), worst ``bus_write_data[6]`` at a
                                ratio of 1,554 against 400
electrical                      fail: 50 pins over slew at ss (worst 2.43 ns on a new gate), 10 over
                                capacitance (``reg_block``'s ``bus_address[4]`` 186.9 fF)
slack                           fail: setup -0.776 ns at ss in function mode, ``bus_address[4]`` to
                                a record entry's clock gate, 235 endpoints; hold and every other
                                mode and corner pass
clocks                          fail: clock-pin slew 196.4 ps at tt on the new flops (44 pins)
drc                             fail: m1.2 (412), m2.2 (45) and m2.7 (5), all by display banks 0
                                and 1
goals                           fail: 3,016 nets rerouted against 3,000 (the frozen check's count);
                                1,655 cells added and 892 removed pass
power, ir                       error: the patched bench was missing when they started
==============================  ======================================================================

The own checks ran on the same database (``make VARIANT=holdoff own-checks``, views beside):

* clock tree: the release 1.2 figures for every tree (``core_clk`` insertion 3.976 ns at ss, the
  listed miss, skew 0.650 ns), and a second miss, the clock-pin slew at tt on the new flops
  (196.3 ps, 44 pins);
* scan shift: pass through all twelve chains, chain 11 now 1,025 flops long (993 before);
* four-state reset, fixed latencies, Gray buses (at most 1.157 ns and 0.777 ns), SRAM pins (0.121 ns
  at ss), utilization (50.92%): pass;
* views and the model check: pass at ss, tt and ff in both modes, on views of a database whose
  new nets are unrouted, so they are no hand-off;
* every ``-bad`` twin refused its damaged input.

Cause
~~~~~

The routing stage's log holds no message of the global router between its start and the detailed
router's, and the detailed router read 593,936 guides, all from the database. Taking one pin off
each net and on again did not mark the nets for the incremental global route, so it routed
nothing. The detailed router then routed the 935 old nets that had lost their wires along release
1.2's guides, which do not reach the new pins, across the display banks, and left the 1,655 new
nets, which had no guides, unrouted, with no message. Every routing, LVS, parasitic, antenna,
electrical, slack and clock figure above follows from that. Trial 6, the one global route of every
net, was the only attempt that gave the new nets guides; its detailed route was stopped after its
first pass at 27,231 violations, before it could be judged.

A trial of that route on R31's edited database (trial 9, a run-time copy of the routing stage
with a global route of every net, layer adjustments of 0.20 on met1 and none above) confirmed the
cause: before the detailed route 2,593 nets had no wires, and the global route routed exactly those
(1,220 tracks of overflow). Its detailed router fell from 28,042 violations after the first pass to
17,893 and 16,652 after the next two, and was stopped there at the end of the session, so whether
it converges is not known.

Next
~~~~

* Route with a global route of every net in the routing session, which routes only the nets
  without wires and keeps the others' wires as used tracks, with lighter layer adjustments than
  the flow's, and give the detailed router its 64 passes.
* Check in the routing stage that every net with pins has wires before the database is written.
* Repair slew, capacitance and timing on extracted parasitics after the route, as review row H6
  asked, and join the new flops' clock at their leaf buffers.
* Find why the antenna repair stops in ``setDiodeLoc`` (with the new nets routed, it may not), or
  place the diodes by script.
