Shelf-ACQ design review
=======================

The plan was reviewed against the requirements before design work, and again in a second round
that worked concrete cases through it. Each row gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. Test names are the testbench's runs
(``+test=NAME``) unless a script or a run record is named.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The occupancy budget counted only the reader's view. At 8 words of skew the earliest lane
       held 15 to 17 words of 16, a hold timeout left lanes over-full, and the next attempt overran
       the buffer.
     - high
     - Start level 2 as seen, real budget 2 + 3 + 9 + 1 = 15. Every reader runs the start rule before
       every attempt, which discards a lap. Pointers step by one Gray code only.
     - ``align_skew0``, ``align_skew8``: aligned within 768 cycles, every word exact, no overflow
   * - R2
     - The write side's overflow flag compared against a read pointer up to 3 words late, and fired at
       legal skew and after a core or lane reset alone. The reset of the read pointer is not a Gray
       step.
     - medium
     - Flag at a seen occupancy of 19, enabled only by the synchronized reader-running bit, and the
       read pointer ignored while that bit is low. Slips are caught by the 256-word marker check.
     - ``reset_core``, ``reset_lane``: no overflow and a clean realignment; ``align_skew0``: a slipping lane sets the marker miss; ``align_skew8``: a lane 16 words ahead sets its own overflow bit
   * - R3
     - Continuous mode reopened closed segments while a search or readout read them, and a record
       could change between the register reads of its words.
     - high
     - Generation count and reopen pulse, overwritten flags on search results and segment readout, a
       holding register for record reads. Every opening raises the pulse, in either mode (row P1).
     - ``continuous``: flags at 1 and 32 segments, one consistent record across a reopen
   * - R4
     - The port-1 pins were drawn on one edge. The LEF puts them on three edges, and the 0.04 ns
       transition limit on address and mask pins needs the last driver within a few microns.
     - medium
     - Pin map redrawn from the LEF. Bottom-edge drivers in the facing channels, side-pin drivers in
       the column channel of at least 60 um.
     - floorplan check (``make check-floorplan``); slew on every SRAM address and mask pin after
       routing (``make sram-pins``, runs R06 and R07). No cell meets 0.04 ns, the edge of the view's
       own tables, so the pins are listed under ``[[timing.macro_pin]]`` and held to 1.5 ns
   * - R5
     - A four-entry readout queue lost one or two beats when ``ro_ready`` fell, or ran at 67%.
     - medium
     - Eight-entry queue with credit-based requests.
     - ``readout``: a beat every cycle with ``ro_ready`` high, none lost or repeated with random ``ro_ready``
   * - R6
     - Groups followed word-address parity, so one group could be written in two cycles in a row at a
       segment change, taking readout's slot.
     - medium
     - The group follows cycle parity, a segment opens at its base plus the parity, and a cycle
       without a valid word leaves a flagged hole.
     - ``seg32``: triggers close segments at both parities while readout runs; ``workload``: 16 samples a cycle
   * - R7
     - SRAM reads were timed on a typical-only view with a 10% derate, while the kit's only hot view
       of the compiler gives 5.9 to 7.8 ns of access, which no half-cycle capture meets.
     - medium
     - Search reads moved to a two-cycle capture (C1). Readout reads on port 0 keep the half-cycle
       capture, because during acquisition the next write edge follows one cycle later. All SRAM
       read figures are estimates, and readout during acquisition stays a listed weakness.
     - timing report of every ``dout`` capture path at ss with the derate (``make sram-pins`` and
       the sign-off slack check, runs R06 and R07); all figures are estimates on the typical view

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Search reads used a half-cycle capture that the only hot data rules out. Successive words
       alternate between the groups, so each group's port 1 is needed only every second cycle.
     - high
     - Each group's port-1 clock is gated to rise only for a read, never in two cycles in a row, and
       ``dout1`` is captured two cycles after the read edge. An RTL assertion guards the multicycle
       exception. Port 0 keeps the half-cycle capture (R7).
     - RTL assertion ``port1_read_spacing`` in ``search_fetch``, active in every run; ``workload`` and ``search`` run long searches
   * - C2
     - After a lane reset the write pointer stops at zero, and against an old read pointer the seen
       occupancy can read 2, so the reader starts on stale entries and stores old words as valid.
     - high
     - Every reader holds while any lane's reset status is active, and starts only after its
       synchronized write pointer has stepped twice since the start rule began.
     - ``reset_lane`` (lane 0 reset after a marker over all 32 pointer codes) and ``reset_sweep`` (the failing case built at the ports; it fails when the step condition is removed)
   * - C3
     - A 9-cycle hold timeout ended attempts just as the last lane arrived at 8 words of skew and a
       phase, so the block failed to align until the phase drifted.
     - medium
     - An attempt ends only when the markers are still not all at the heads in a lane's tenth cycle
       of holding.
     - ``align_skew8``: 8 words of skew in four phase setups, each lane in turn the earliest
   * - C4
     - Records kept no post count, so a search after a reconfiguration took its length from the
       current registers.
     - medium
     - Records keep the pre and post counts, the configuration is latched at arm, and search and
       segment readout use only the stored counts.
     - ``search``: capture with one pre and post count, rewrite them, then search and read out
   * - C5
     - A search reaching a segment just after it was reopened read mixed data without a flag.
     - medium
     - The record's valid bit clears when the segment opens and sets when it closes. A segment whose
       record is not valid at the start of its scan is not scanned.
     - ``continuous``: a search over reopened segments gives ``SCANNED = 0`` or ``OVERWRITTEN = 1``

Clock tree review
-----------------

The core clock tree of our own (specification, clock section) was reviewed against the requirements
by a reviewer who had no part in it, on the tree stage of run R10 with placement parasitics, each
corner in its own session. Rows K1 to K10 give what was found and what became of it. Figures marked
R11 come from the tree stage of run R11, which carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The section put the insertion floor at distance, but before balance the farthest tile was
       reached at 2.6 ns and the taps at 2.60 to 4.39 ns. The dense gate taps (feed, three builder
       levels, copy) and a trunk buffer with 11 feeds (1.08 to 1.19 ns) set the insertion.
     - high
     - Gate groups halved at 150 copies, at most five feeds on a trunk buffer, and the derivation
       rewritten from the taps' own figures. R11: 4.054 ns at ss (R10: 4.713). The miss stays
       listed, with a shallower tree for the dense taps as the next attempt.
     - ``make clock-tree`` at the tree stage and after routing, run records R09 to R11
   * - K2
     - The balance passes raised the insertion 0.33 ns above the deepest tap (rounding to the
       nearest stage, a second target, leaf cells up to 0.05 ns over the gap).
     - medium
     - Counts rounded down against the first pass's target, leaf cells never over the gap. R11:
       balance target 4.026 ns, latest sink 4.054 ns after repair, 1,675 delay elements instead
       of 2,487.
     - ``make clock-tree``, the balance log against the final latest arrival
   * - K3
     - Registers and gate copies of one tile share only the root, so 5% OCV acts on about 4 ns of
       separate path: 0.77 ns at ss between the latest late and earliest early arrival. A scan hop
       from a gated to an ungated register had +0.069 ns of hold at ff after repair.
     - medium
     - None in the tree. Keeping the kinds apart is what lets the balance match the copies' extra
       stage. The specification states the skew with OCV, the flow repairs hold with 0.08 ns of
       margin, and sign-off times both modes with its derates.
     - sign-off ``slack`` hold in both modes at ff after routing
   * - K4
     - One enable reaches up to 61 copies, and the gating check at a copy became the block's worst
       setup path (+0.239 ns at the tree stage, -0.413 ns at global route in R10).
     - medium
     - The enables are buffered again right after the tree, the gating budget (about 10.9 ns) is
       given once in the specification, and the ECO repairs setup on the extracted routes. Cloning
       the last enable stage per tile is not done.
     - sign-off ``slack`` setup at ss
   * - K5
     - The SRAM clock pins are balanced on the rising edge only, and ``dout0`` launches on the
       falling one. 124 of 256 port-0 capture registers are placed at x 2,000 to 2,500 um, not in
       the bank channels, 3.3 ns of repeaters from ``bank4`` (+1.41 ns at ss, typical view).
     - medium
     - The specification says that the half-cycle capture rests on the unbalanced falling edge. The
       capture placement is left as it is and stays under review row R7, an estimate on the typical
       view.
     - ``make sram-pins`` (``dout0`` capture slack at both corners)
   * - K6
     - Port registers against the 0.5 ns rule: 403 registers within 0.369 ns at ss (R08 had 1.152).
     - note
     - None.
     - sign-off ``clocks`` port skew after routing
   * - K7
     - The balance pass uses ss delays only. At ff the spread stayed 0.138 ns.
     - note
     - ``make clock-tree`` keeps its check at ff.
     - ``make clock-tree`` at ff
   * - K8
     - The tree adds 2,662 copies and 2,500 delay elements on R10 (about 99,000 um2, 47 to 50%
       utilization) and, at tt with default activity, about 12 mW in delay elements of an
       estimated 120 mW.
     - medium
     - K1 and K2 cut the delay elements to 1,675. The cost is stated in the specification.
     - ``make utilization``, sign-off ``power``
   * - K9
     - The text disagreed with the hooks and the log: tap range, deepest tap, the trunk stage, 26
       copies per enable, and the leaf check that skips registers on a feed net itself.
     - low
     - Text corrected from the R11 tree. Registers on a feed net itself are still not checked by
       ``clock_leaves.tcl``; R11 has none.
     - this review
   * - K10
     - ``scan_en`` reaches 2,757 more SCE pins in shift.
     - note
     - None: +15.0 ns of setup against the 50 ns cycle and +0.669 ns of hold at ff.
     - sign-off shift mode

Insertion budget review
-----------------------

The insertion budget of release 1.2 (specification, clock section) was read against run R20's
final database and SPEF, run R17's tree stage and trials R21 to R25 and the cells' tables, by a
reviewer who had no part in the tree. The first draft was read after trials R21 to R25 and before
the closing run. Rows C1 to C17 give what was found and what became of it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The draft budget could not be met with its own loads. The root at 0.31 pF hands on a 0.48 ns
       slew, so the feed, builder root and gate copy each took more than their share, about 2.93 ns
       at the tree stage and 3.28 ns at sign-off, not 3.2 ns.
     - high
     - Each stage now budgeted at the slew that it receives, against what trial R26 took. The
       derivation concludes that this tree lands at about 3.5 ns at the tree stage.
     - trial R26, per-tap trace at the tree stage
   * - C2
     - The draft's fan-out (eight root loads, four feeds each) reached 32 taps of 51.
     - high
     - The budget states 13 trunk inputs and four feeds, and the cost of eight trunk buffers of
       seven feeds (0.77 ns of trunk).
     - trial R21 tree log (13 trunk buffers)
   * - C3
     - Wire resistance was said not to matter. Extracted, R20's root, trunk and leaf wires take
       0.31 ns of the latest path (0.12 ns with the placement estimate).
     - high
     - Claim dropped. A double-width rule on the root and trunk nets is weighed in the
       specification and was not tried.
     - not tried
   * - C4
     - The 0.35 ns loss from the tree stage to sign-off was taken as a constant. On R20 it is
       0.40 ns from particular nets: root 0.08, trunk 0.06, builder leaf 0.17, gate copy 0.08.
     - high
     - The budget carries the loss per stage. Trial R26 was also measured after its global route.
     - ``make clock-tree`` at ``5_1_grt`` (R26), closing run R28
   * - C5
     - The draft's loads counted the driver pin and antenna diodes, and gave half-perimeter
       lengths as wire lengths.
     - medium
     - Counts corrected, routed lengths given beside the half-perimeter.
     - R20's SPEF and DEF
   * - C6
     - The feeds already sat at their taps' centres in R17's tree stage (48 of 51), so R21's gain
       came from the regrouped trunk, not from the feeds' placement.
     - high
     - Text corrected. The step that moved the feeds in R17 was not found.
     - R17 tree-stage database
   * - C7
     - R21's latest taps were decomposed after balancing, with balance stages and delay cells in
       the figures.
     - medium
     - R26's figures are read from stages without the balance pass's own cells.
     - trial R26 trace
   * - C8
     - The draft budgeted one gate tap; corner taps need 1,950 um of trunk, and west-strip register
       taps of up to 400 registers set the target too.
     - medium
     - The budget gives the trunk range to the corner tiles and covers register and gate taps.
     - trial R26 per-tap list
   * - C9
     - The feed and the builder's root buffer are two ``clkbuf_16`` back to back on a few microns.
     - medium
     - The feed takes over the builder's root buffer (``flow/clock_roots.tcl``): 0.21 ns off the
       balance target.
     - trial R26, closing run R28
   * - C10
     - The tree builder does not cluster gate copies: R20's latest leaf drives 13 copies over
       1,404 um of route.
     - medium
     - None. A leaf buffer for every compact group of copies adds a stage while the wire to the
       far groups stays: trial R29 came out 0.20 ns later at the tree stage (balance target 3.757
       ns against R26's 3.553).
     - trial R29
   * - C11
     - The trial table gave the balance target only.
     - medium
     - ``make clock-tree`` at the tree stage added for every trial.
     - trial builds R21 to R27
   * - C12
     - The skew paragraph used tree-stage spreads for the derate argument.
     - medium
     - Tree-stage and sign-off figures both given, each with its run.
     - R20 and R26 measurements
   * - C13
     - R25 moved only the centre bank; pin and centre together were not tried.
     - low
     - Tried as trial R27 (pin and centre at 62.5% of the width): 3.864 ns target against R26's
       3.553.
     - trial R27
   * - C14
     - R22 has 22 trunk buffers, not 20.
     - low
     - Corrected.
     - R22 database
   * - C15
     - Table figures lacked their input slew, and the inverter comparison set one inverter against
       one buffer.
     - low
     - Slews stated; the inverter comparison taken out.
     - the cells' tables
   * - C16
     - The copy count (2,662) was R10's, and the tiles are cut from the core area (744 x 572 um).
     - low
     - Corrected.
     - R17 tree log
   * - C17
     - A ``sdlclkp_4`` figure gave its output slew as its delay.
     - low
     - Corrected.
     - the cells' tables

Trigger holdoff review
----------------------

The holdoff change (interface text, RTL patch, the specification's section on the ECO) and the ECO
scripts were read before the first ECO trial by a reviewer who had no part in them, with a random
co-simulation of the patched ``segment_ctrl`` against release 1.2's. Each row gives the finding, the
fix or the reason for none, and the test or run that settles it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The interface text was one cycle early for a write: a write taken in cycle t reaches
       ``segment_ctrl`` in t+2 and is seen by a trigger decided in t+3, so a trigger in cycle t+1
       still takes the old value, while the text said that it took the new one.
     - medium
     - Text corrected, RTL unchanged: H is the value of the last write taken in cycle v-2 or
       earlier, and a write taken in t applies to triggers from t+2. The testbench, written from
       the first text, failed on the RTL at exactly this point before the correction.
     - ``trigger`` run, write timing step (triggers in t, t+1 and t+2)
   * - H2
     - The first-free-cycle example said that ``trig_armed`` is high there with ``ACQ_PRE = 0`` and
       ``ACQ_POST = 1``, which is false when the accepted trigger closed the last segment of a
       single acquisition.
     - low
     - Text corrected.
     - ``trigger`` run, end of an acquisition inside a holdoff
   * - H3
     - Apart from H1 and H2 the RTL matched the text in a random co-simulation of the patched
       ``segment_ctrl`` against release 1.2's (three seeds of 300,000 cycles): H = 0 to 2 equal
       release 1.2 on every output. ``STOP`` and the last segment leave ``holdoff_left`` counting,
       which no output shows, since ``trig_armed`` stays low until ``ARM`` clears it.
     - low
     - None needed. The bench covers ``STOP`` and ``ARM`` inside a running holdoff and a core reset
       during one.
     - ``trigger`` run, ``ARM``, ``STOP`` and core reset steps
   * - H4
     - The sweep did not add the nets that lose loads to the nets routed again, so their old wires
       would end at removed pins, on sites that new cells then take.
     - high
     - Every net that loses a pin, and every old D net, is routed again.
     - R33: every net with pins has wires after the route (the stage checks it), and routing and
       LVS pass
   * - H5
     - The trunk guides were not held before the detailed route, and nothing handled a stop on a
       pin without an access point (DRT-1231), which release 1.2's first ECO met.
     - high
     - ``hold_trunk_guides`` runs before every detailed route. On a stop, the named nets' wires are
       destroyed too and the route is run again.
     - R31: the trunk guides were held and DRT-1231 was met once and retried; the core tree's
       figures equal release 1.2's
   * - H6
     - Timing was repaired only before routing, with release 1.2's parasitics on the source nets
       that gain loads and no parasitics on the patch's own nets.
     - high
     - Kept, with the repair confined to the patch (every untouched net dont_touch), and a repair
       stage after the route on the extracted parasitics (``eco/holdoff_repair.tcl``) added.
       The edit stage's margins are 0.20 ns setup and 0.05 ns hold on the global router's
       estimate; the repair after the route keeps 0.20 ns of setup.
     - R40: setup, hold, slew and capacitance pass in the closing run's sign-off. Until R33 the
       repair ran on wire load models (EST-0027); then on placement estimates, which still read
       the long nets far too light, and R33 misses setup by 10.845 ns
       at ss and slew on 228 pins. In trial R35b the estimate read +0.222 ns and sign-off -31.06
       ns, on nets that the router detoured (row H18). A repair stage on OpenROAD's extraction after
       the route (``eco/holdoff_repair.tcl``) took trial R38 from -4.838 to -2.236 ns and from 157
       to 79 pins over slew at ss. Since trial R39 the edit stage repairs on the global router's
       estimate, which sees the detours (sign-off held 1.13 times its capacitance on the patch's
       nets, 1.52 times the placement estimate's), and the repair after the route reads each
       corner's extraction with the kit's rules: R39, with the flow's own rules after the route,
       reached -0.088 ns and 5 pins over slew at ss, and R40, with the kit's, +0.150 ns with no pin
       over slew or capacitance at any corner
   * - H7
     - The new chain links are shift paths, which the repair in function mode, with ``scan_en``
       held low, does not see.
     - high
     - Hold is repaired a second time with the scan case analysis lifted.
     - R31: hold passes in both modes at every corner
   * - H8
     - The 32 new flops could pile onto one or two clock leaf nets.
     - medium
     - At most four new flops join a leaf net; the ECO log lists each leaf's new sink count.
     - R33 missed the clock-pin slew at tt on 103 pins (296.1 ps, worst on a new flop). The new
       flops now get four clock buffers of their own, copies of a leaf buffer, one for each group
       of eight; in trial R35b sign-off's ``clocks`` passes (34 of 34). Still to be seen on a
       closing run
   * - H9
     - The SRAM pin nets' dont_touch marks and the antenna diodes on rerouted nets.
     - medium
     - The marks are kept, since the database carries them and the repair only adds marks. Diodes
       stay on their nets, which are routed to them again, and the antenna repair adds any that the
       new routes need. In one round they cannot pile up as in release 1.2's repeated rounds.
     - R33: the router's repair still stops on a segmentation fault, so the ECO puts in its own
       diodes (66 in three rounds), and ``antenna`` passes
   * - H10
     - The sweep's test for registers also matched the delay cells ``dlygate4sd3_1`` and
       ``dlymetal6s2s_1``, which would stop the sweep behind a hold buffer.
     - low
     - The test now matches flops, latches and clock gates only.
     - ECO log (cells removed)
   * - H11
     - A register counted as new when its name was missing from the database, so a renamed changed
       register would have been duplicated.
     - low
     - New registers are named by pattern and both counts (32 new, 17 changed) are checked.
     - R31: 32 new and 17 changed, ``equiv`` passes
   * - H12
     - Copying whole cones brings in about 1,574 gates, mostly the record table's read multiplexer,
       for what is one term per read bit and one on ``trig_armed``. Cutting each cone at the old D
       net (``D_old | (read at 0x29 & cfg_holdoff)`` and ``D_old & (arm | !holdoff_hold)``) would
       add about 100 gates.
     - medium
     - Not taken until run R33, since no logic was to be derived by hand. From trial R35 on, each
       copied cone ends where the patched netlist's net has a twin in the database of the same
       structure (``eco/holdoff_match.py``: gates, truth tables and inputs back to registers,
       macros and ports matched by name), and the new gates read that net; the simulated
       signature is a cross-check. The logic is still the patched netlist's, gate for gate up to
       the cut, and ``equiv`` compares the result register by register with that netlist. The cut
       cones keep 863 gates, not the 100 derived by hand, since synthesis restructured more than
       the multiplexer's root and the holdoff's own counter and register are new.
     - R35b: 364 gates copied on signature cuts, and ``equiv`` failed on six registers (row H17);
       with structural cuts, 833 gates copied and ``equiv`` passes on trial R37's edited database
   * - H13
     - The ``[frozen]`` table and the goals were not yet written.
     - medium
     - Written from the trial: start at release 1.2's signed-off database, keep ports, pins, pin
       order, outline, placement and clock tree, with the removed cells and the new flops and
       buffers listed by the ECO as exceptions.
     - R31: ``frozen`` passes
   * - H14
     - The new flops were ``sdfrtp_1`` where the flow's scan swap chose ``sdfrbp_1``.
     - low
     - ``sdfrbp_1`` now, as the flow.
     - ``make scan-shift`` and ``make four-state-reset`` with ``VARIANT=holdoff``
   * - H15
     - The 32 flops lengthen one core chain from 993 to 1,025 flops, under the flow's limit of
       1,100.
     - low
     - None needed.
     - ``make scan-shift VARIANT=holdoff``
   * - H16
     - The holdoff variant is built in the build folder of run R28.
     - low
     - Intended: the ECO starts from release 1.2's kept database. The closing run of release 1.3
       copies that folder and says which stages it reused.
     - release 1.3 run record
   * - H17
     - Found by sign-off in trial R35b, not by the reviewer: cuts made on equal simulation
       signatures alone (4,608 random patterns) left six registers, ``bus_read_data[12:8]`` and
       ``trig_armed``, whose next state differed from the patched netlist. A signature is no
       proof where a difference needs a particular address and further conditions at once.
     - high
     - A cut now needs the same structure in both netlists, which proves the same function; the
       signature stays as a cross-check, and 10,053 nets with a signature twin but no structural
       twin are copied.
     - ``equiv`` passes on trial R37's edited database (a partial sign-off run of ``lock``,
       ``design`` and ``equiv``)
   * - H18
     - Found in trial R35b: the patch, packed where its mean starts fell beside the record table,
       where the kept wires leave few free tracks, was routed only by detours; nets of 60 to 107 um
       of half-perimeter took 140 to 272 fF, and setup missed by 31.06 ns at ss.
     - high
     - The global placer now spreads the new cells from their mean starts to the flow's density
       of 0.50, with every start cell locked.
     - R37: routed clean in 8 passes (R35b: 33); setup -4.838 ns at ss and 157 pins over slew
       remain on the patch's long nets (row H6)
   * - H19
     - Found in trial R38: the repair after the route left ``holdoff_net102`` and
       ``holdoff_net521`` open on li1 at ``holdoff_gate483``, a cell that it resized (the detailed
       router reported no violation), raised one group of new flops to 247 ps of clock-pin slew at
       tt, and its extra routing took the nets routed again to 3,108 against the goal of 3,000.
     - high
     - Traced (run record, R39). The cell was not resized: a repair move exchanged its inputs B
       and C, and the stage routed again only the nets of added, resized or moved cells, so both
       nets kept their wires to the old pins. Every stage now routes again each net whose pins
       changed (``holdoff_changed_nets``). The clock net of the group lost its wires because a
       cell on it was resized, and was routed again over 965 um where it had taken 368; the
       repairs now hold the clock network (clock nets and buffers dont_touch, flops and clock
       gates not sized). The nets routed again are row H20.
     - R39: ``routing``, ``parasitics`` and ``clocks`` pass in a partial sign-off; R40: they pass
       in the closing run's sign-off
   * - H20
     - Found in trials R33 to R39: the detailed router moves about as many kept nets' wires as
       the ECO gives it to route (R39: 931 kept nets moved beside 1,654 routed), and the goal on
       nets routed again (3,000) is missed (R39: 3,159).
     - medium
     - Not fixed in the ECO, which left the build: release 1.3 lays the holdoff out afresh with
       the rest of the design, so no goal on nets routed again applies. The ECO's stages, as they
       stood at commit ``e8843b8``: the repair and antenna stages route only when they change something and keep
       their known access-pin nets for a round that routes (R39: 33 nets more after the routing
       stage, R38: 142). A route with every kept net held as special wires did not converge
       (1,176 violations after 9 passes), and shorter ones stopped on DRT-0300 when the router
       wrote its result back. The held route (run record, R41) holds them from the DEF in scratch sessions, releases only the held nets
       that the router's violations name, and finishes on the live database where the rounds
       stall. Own count of nets routed again in R41 (new nets and kept nets whose wires differ
       from release 1.2's): 2,622 after the routing stage, 2,719 after the antenna stage.
     - ``goals`` missed in the ECO's closing run R43, 3,037 nets against 3,000 (R40: 3,180).
       The own clock-tree check's core skew, which R40 missed by 1 ps after the router moved 63
       kept clock nets' wires, is met in R43 (0.641 ns). Own count by wire length in R43: 2,821
       after the routing stage, 2,901 at the end, 60 of the difference from the first antenna
       stage's free route; the held route there did worse in R44 (73 such nets in its first round
       alone, run record, R43 and R44)
   * - H21
     - Found in run R42: the antenna stage gave ``holdoff_net215`` (``holdoff_gate180/Y`` to
       ``holdoff_gate179/D``, 71 um apart) a diode, and its free route took the net from 108 um
       to 863 um. Nothing times the design after the antenna stage, so sign-off found the
       detour: 188.4 fF against 50.36 fF at ss, and setup -3.121 ns at ss to
       ``segment_ctrl/trig_armed``.
     - high
     - Resolved. The repair stage runs a second time, with the same script, on a fresh
       extraction of the antenna stage's database, and a second antenna stage follows it
       (run record, R43). In run R43 the second repair read the same
       misses as R42's sign-off (setup -3.115 ns at ss, ``holdoff_gate180/Y`` at 0.188 pF),
       resized 3 cells and added 1 buffer, and the second antenna stage found no pin over the
       rule.
     - R43: ``slack`` (setup +0.294 ns at ss, hold +0.073 ns at ff) and ``electrical`` (no pin
       over at any corner) pass in its sign-off (run record, R43)

Port rules review
-----------------

Rules of the interface notes were worked through against the RTL with legal inputs: P1 to P3
against the RTL of the trigger holdoff, P4 and P5 against release 1.3. Each failed, and each is mended in
the RTL and held by a test.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A new ``ARM`` opened segment 0, and then each later segment, while a search or a segment
       readout still read it, and nothing was flagged: ``segment_ctrl`` raised the reopen pulse only
       once the acquisition had wrapped past its last segment. The result or the late beats mixed
       two acquisitions with ``OVERWRITTEN`` 0.
     - high
     - The pulse is raised on every opening, the first after ``ARM`` included, in single and
       continuous mode. ``search_fetch`` and ``readout`` match it by memory range (row P4).
     - ``reopen_arm`` (in the ``continuous`` run): searches and segment readouts under a single
       and a continuous ``ARM``
   * - P2
     - The gap flag collected every hole since the segment opened, also holes before the first
       address and words that the circular segment had since overwritten, so a record whose words
       were all valid could read gap 1.
     - medium
     - ``need`` counts the valid words still wanted in a row, from the record's length (``ACQ_PRE +
       ACQ_POST``, latched at ``ARM``) at the segment's first word and after every hole. The flag
       is set at the close when it has not reached 0.
     - ``gap_record`` (in the ``align_skew0`` run): holes before, at and after the record's first
       and last words
   * - P3
     - With ``ro_ready`` held high, a readout whose read stream ran in step with the write parity
       lost one port-0 grant when acquisition writes began or resumed, and ``ro_valid`` fell for a
       cycle.
     - medium
     - A port-0 read of group g is granted only in cycles whose ``phase`` is not g, with or without
       a write, so a stream at one address a cycle meets no write once granted. ``segment_ctrl``
       gives ``phase`` to ``write_interleaver`` as ``write_phase``.
     - ``readout_steady`` (in the ``readout`` run): a beat every cycle across the start and the
       resumption of writes, at both parities
   * - P4
     - An ``ARM`` with fewer, larger segments opened a segment 0 that covered the words of several
       earlier segments. A segment readout or a search of any of them but segment 0 was never
       flagged, since the reopen pulse named the opened segment by its index in the new layout and
       ``readout`` and ``search_fetch`` compared indices. Late beats carried the new acquisition's
       words with ``OVERWRITTEN`` 0.
     - high
     - The opened segment's base and mask follow from the pulse's index and the segment-size code
       of its cycle. ``readout`` compares them with the transfer's base and mask from ``START``, and
       ``search_fetch`` with those of the next and the scanned segment, and a reopen counts where
       the ranges overlap.
     - ``reopen_arm`` (in the ``continuous`` run), steps ``reopen_fewer`` (segment readouts of a
       segment other than 0 and a search under an ``ARM`` into a layout whose segment 0 covers it,
       and one it does not cover) and ``reopen_more`` (an ``ARM`` into more segments, with and
       without a new segment over the transfer's words)
   * - P5
     - Found while testing P4: the record ports are registered but the segment-size code was not,
       so in the first cycle after an ``ARM`` the search engine could take an old segment's
       still-valid record with the new layout's mask. Its scan then wrapped inside a smaller
       segment and gave a wrong result with ``OVERWRITTEN`` 0 (two segments of 512, an ``ARM`` into
       32 taken 512 cycles after the search's ``START``).
     - high
     - ``segment_ctrl`` registers the size code with the records. The first reopen pulse after an
       ``ARM`` leaves a cycle later, so it meets the new code.
     - ``reopen_arm``, step ``arm_edge``: a search under an ``ARM`` swept over the cycles around that
       point, each result exact, not scanned, or flagged
