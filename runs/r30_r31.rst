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

The sign-off's ``frozen`` check, run on trial 5's edited database, printed the removed cells in
its own naming, from which ``eco/frozen_table.py`` writes the ``[frozen]`` table, and passed with
it: 892 cells removed, 1,655 added, none resized or moved.
