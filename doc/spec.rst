Shelf-ACQ specification
=======================

Shelf-ACQ is the segmented acquisition and search block of one scope channel. It takes the four
deserialized lanes of a time-interleaved ADC, aligns them into 16 samples per core cycle, stores
them in segmented memory of 16,384 samples, searches closed segments for a window pattern while it
builds a min/max display record, and streams samples or display records out. It is one flat level,
``shelf_acq``, in sky130hd with ten SRAM macros, clocked at 78.125 MHz (12.8 ns).

What the ports and registers show is specified in the interface document (Shelf-ACQ interface).
This document is the plan: units, clocks, resets, latencies, floorplan and the derivation of the
main sizes and margins.

Names
-----

============================  ==========================================================
item                          name
============================  ==========================================================
level and top module          ``shelf_acq``
clocks (SDC name = port)      ``core_clk``, ``lane_clk0`` to ``lane_clk3``
modes                         ``func`` (every clock 12.8 ns), ``shift`` (every clock 50 ns)
corners                       ss_100C_1v60 (setup), ff_n40C_1v95 (hold), tt_025C_1v80 (power)
pattern length parameter      ``PATTERN_LENGTH``, 8 to 16
============================  ==========================================================

Data path
---------

=====  ======================  ======  ==========================================================
stage  unit                    clock   function
=====  ======================  ======  ==========================================================
1      ``lane_buffer`` (x4)    lane,   16 x 33-bit elastic buffer, Gray pointers, read mux in the
                               core    core domain
2      ``deskew``              core    start rule, alignment on frame markers, sample order
3      ``write_interleaver``   core    128-bit word a cycle into banks 0-3 or 4-7, port-0 schedule
4      ``segment_ctrl``        core    segments, trigger, timestamp, 32-entry segment table
5      ``search_fetch``,       core    scans closed segments on port 1, matches the pattern at all
       ``pattern_match``,              16 offsets, writes min/max display columns
       ``minmax``
6      ``readout``             core    streams memory words, segments or display records
7      ``reg_block``           core    register port and the pipelined register bus
=====  ======================  ======  ==========================================================

Wrappers: ``sram_512x32`` (``sky130_sram_2kbyte_1rw1r_32x512_8``), ``sram_256x32``
(``sky130_sram_1kbyte_1rw1r_32x256_8``), ``clock_gate`` (``sky130_fd_sc_hd__sdlclkp``, test enable
on ``scan_en``), ``sync_2ff`` and ``reset_sync``. Each module is in a file of its own under ``rtl/``.

Size
----

The requirements plan about 37,000 instances, with ``PATTERN_LENGTH`` between 8 and 16 to come
near it. The length moves only the search engine, by about 870 instances for each sample of the
window, so we set it to 8, the length that comes nearest. Synthesis with the flow's settings gives
46,871 instances at length 8 and 50,340 at 12 (run R01), including about 160 clock gates and the
buffers and ties that synthesis leaves. Without the ten macros that is 46,861 cells at length 8,
the count of the sign-off's size check (run R06), and the planned size.

=====================================  ===========  ======================================
part                                   cells        why it lies above the first estimate
=====================================  ===========  ======================================
flops                                  10,335       32 segment records of 87 bits, result
                                                    table, readout queue, capture registers
buffers and ties left by synthesis     3,893        removed again at the floorplan
logic and clock gates                  32,633       delay-oriented mapping, more and smaller
                                                    cells than an area mapping
macros                                 10
total at ``PATTERN_LENGTH`` 8          46,871
=====================================  ===========  ======================================

The delay-oriented mapping is what meets 12.8 ns at ss (a ripple adder costs 1.2 ns a bit there),
and synthesis settings alone move the count by about half. The size limit of the sign-off is
therefore set at twice the first estimate, 74,000 cells, as the base of a ceiling and not as a
target. No logic was added to reach a size and none was cut. The flow then adds scan, the clock
trees, repair buffers, taps and the SRAM pin drivers, which the utilization figures include.

Word and sample order
---------------------

A core word holds 16 samples, sample ``n`` in bits ``[8n+7:8n]``, sample 0 the earliest. Lane ``k``
carries byte ``j`` of each of its words as sample ``4j+k`` of the core word. The same order is used
in the banks, in the search and on the readout stream.

Clocks
------

* ``core_clk`` drives one tree from the south-middle pin over about 8,000 flops and the SRAM clock
  pins. Target insertion at most 3.5 ns and skew at most 0.7 ns. The tree is the project's own
  down to its tap nets (below).
* ``lane_clk{k}`` drives a small tree of about 560 flops in lane ``k``'s part of the west strip.
  Target insertion at most 3.0 ns and skew at most 0.5 ns.
* The lane clocks are mesochronous with ``core_clk`` but their phase is arbitrary and drifts, so
  they are treated as asynchronous to ``core_clk`` and to each other. No path between them is timed
  by period. Each crossing is bounded by ``set_max_delay -ignore_clock_latency 6.4`` with
  ``set_false_path -hold``. No clock groups are used.
* The SRAM clocks are gated per group and port (``clock_gate``), so a macro clock pin only sees an
  edge when that port makes an access.

Core clock tree
~~~~~~~~~~~~~~~

The core clock reaches 8,000 sinks spread over the whole core: the bank inputs and the readout
capture in the bank block, the deskew and write stage in the west strip, ``segment_ctrl`` and the
search engine in the middle, the readout queue and ``reg_block`` by the east edge. About 6,200 of
them sit behind 95 clock gates, and a gate's registers follow the datapath's bit slices, so one
gate can span more than 1,000 um (a readout slot's 128 registers cover 400 x 1,170 um). The stock
tree builder gave each gate a subtree of three or four levels and then delayed every other branch
to match it (run R05), which is where most of the 6.9 ns of run R08 went.

We build the tree in four parts, all as flow hooks that find the root, gates and sinks by query.

* Gates are split by cluster. Each gate's registers are halved along the longer side until a part
  holds at most 10 registers within 100 um (half perimeter). Every part gets its own copy of the
  gate (``sdlclkp_4``, same clock, enable and test enable) at its centre, and each SRAM clock pin
  gets its own copy beside it. A copy then drives its registers directly, at the depth of an ungated
  leaf buffer. This gives 2,683 copies (run R28; 2,609 on R17's placement), and up to 61 copies
  share one enable, so the enables are buffered again right after the tree.
* The trunk is ours. The core area is cut into 4 x 4 tiles of 744 x 572 um. In each tile the ungated
  registers form one group and the gate copies another, and a group is halved again while it holds
  over 400 registers or 150 gate copies, which gives 51 tap nets. Each tap has a feed buffer
  (``clkbuf_16``) at the centre of its own sinks. The root (``clkbuf_16`` at the pin) drives one
  wire of 1,150 um to the core's centre, where a bank of 13 ``clkbuf_16`` drives the feeds, each
  buffer one wire to at most four feeds of one quadrant that lie in about the same direction.
  Until run R20 each quadrant had trunk buffers of its own for register taps and for gate taps,
  with up to five feeds each.
* The root and trunk nets are routed on met3 and met4. The global router does not hold them to
  those layers, although they drive only clock buffers (and diodes after the antenna repair) and
  so fall under its clock layers (``set_routing_layers -clock``): its first pass gave the root and
  13 trunk nets 1,468 um of met1 and 3,181 um of met2 runs in trial R21. The flow's global route
  and the ECO therefore both rewrite those nets' guides onto met3 and met4 before detailed routing
  (``flow/clock_guides.tcl``). The rewritten guides are not counted in the router's track usage.
  Without the rewrite, one trunk net of release 1.0 came out partly on met1 and its 102 sinks 0.26
  to 0.29 ns late at ss (runs R17 to R20).
* The tree builder adds the local tree of each tap net alone (``-clk_nets``), with clusters of 25
  within 80 um. Registers that it leaves on an inner buffer, or on a leaf net wider than 250 um,
  get a leaf buffer of their own, and a leaf buffer more than 250 um from a compact group of its
  registers moves to their centre (run R13). The builder starts each local tree with a root buffer
  of its own beside the feed, two ``clkbuf_16`` back to back on a net of a few microns, so the feed
  then takes over that buffer's loads and the buffer is removed (``flow/clock_roots.tcl``, trial
  R26).
* A balance pass then brings the latest sink of every tap net up to the latest tap's with
  ``clkbuf_16`` stages at the feed buffer (0.21 ns each, rounded down), and every leaf driver whose
  registers come in more than 0.15 ns early gets clock delay cells ahead of it (0.2 to 0.85 ns at
  ss), never more than the gap.
* A gate copy's ten registers within 100 um can still load its ``sdlclkp_4`` with 50 fF, which
  takes its output to 150 ps at tt, the clock-pin slew limit: run R45's copy
  ``search_fetch/pattern_match/compare_gate/cell_25`` reached 155.8 ps on its ten pins (sign-off,
  tt). The touch-up stage after the routed ECO (Makefile, touch-up) therefore splits every gate
  whose pins come within 10% of that limit at tt on the routed database's own extraction: a second
  copy of the gate takes the half of its registers farther from it, and each copy moves to the
  centre of its half. Run R46 split four copies so (worst 155.8, 143.7, 143.2 and 135.5 ps before).
* The balance pass pads from placement estimates, and a padded tap or leaf can come out of routing
  later than the latest sink without padding: run R47 reached 4.174 ns at ss behind a
  ``clkdlybuf4s15_1`` ahead of a ``search_fetch`` gate, where the latest sink without padding came
  in at 3.858 ns. The touch-up stage therefore also trims padding on the routed database's own ss
  extraction (Makefile, touch-up): wherever a sink comes in later than 3.82 ns, it takes out a
  tap's delay buffers (those nearest the feed, one buffer stage each) and a leaf's delay cells (the
  first alone, else all), the combination that leaves the fewest leaves late with the fewest
  cells, and takes none that would bring a sink earlier than 3.82 ns less the skew limit and a
  0.05 ns margin. A trim brings the launch of its sinks' paths earlier, so the stage then repairs
  hold at the three corners on the same extraction. Run R48 took out 55 cells so and reached
  3.902 ns at ss with a skew of 0.655 ns, 0.045 ns later than the findings' 3.858 ns: a leaf net
  that takes the inputs of trimmed gates is routed again as a whole, and the findings do not
  estimate that route (0.13 ns of wire ahead of the latest gate copy in R48).

The sink counts by tile column come from the database of run R11 after the tree.

=========================  ======  ==================================================
tile column (x, um)        sinks   contents
=========================  ======  ==================================================
0 to 748                   713     lane read side, deskew, write stage, west bank
                                   column's inputs and SRAM clocks
748 to 1,496               712     east bank column's inputs and SRAM clocks, readout
                                   capture
1,496 to 2,244             4,720   32 segment records, search results and capture,
                                   pattern match
2,244 to 2,993             1,855   readout queue, ``reg_block``, display banks
=========================  ======  ==================================================

Insertion budget
~~~~~~~~~~~~~~~~

Stage delays come from the cells' tables. A ``clkbuf_16`` takes 0.28, 0.38, 0.48 and 0.59 ns at ss
into 0.02, 0.1, 0.2 and 0.3 pF with a 0.2 ns input slew, and 0.12 ns more with a 0.5 ns input slew
(0.12, 0.17 and 0.22 ns at ff into the first three). Its input is 7.5 fF, as much as 35 um of met3
in the placement estimate (0.215 fF and 0.157 ohm per um, met4 0.148 fF). A ``sdlclkp_4`` takes
0.50 ns at ss into 0.05 pF with a 0.2 ns input slew. Routed clock wires are longer and slower than
the estimate. On run R20's latest path the root, trunk and builder leaf nets were routed 1.4, 1.3
and 2.0 times their half-perimeter, and their wires alone took 0.12, 0.11 and 0.09 ns at ss with
extracted parasitics against 0.05, 0.06 and 0.02 ns with the placement estimate.

The latest sink of run R20 (``search_fetch/group[0].capture_word[104]``) shows where its 4.265 ns
went. The last column is what the stage lost between the tree stage's placement parasitics and the
extracted ones on the same netlist.

==================================  ===================================  =========  =========
stage                               load (half-perimeter, routed)        ss (ns)    loss (ns)
==================================  ===================================  =========  =========
port and root input                 SDC's ``buf_4``                       0.04       0.00
root at the pin                     1,194 and 1,659 um, 12 trunk inputs  0.72       0.08
trunk to the feeds                  1,857 and 2,382 um, four feeds       1.10       0.06
feed, with one balance stage        a few microns                        0.73       0.00
builder root                        376 and 392 um, four branches        0.35       0.00
builder leaf                        702 and 1,404 um, 13 gate copies     0.71       0.17
gate copy                           eight registers                      0.61       0.08
total                                                                    4.265      0.40
==================================  ===================================  =========  =========

Every tap needs the root, a trunk stage and its feed. The fan-out must reach 51 taps, so with at
most four feeds to a trunk buffer the root carries 13 trunk inputs, and the trunk wires run up to
1,950 um to the corner tiles. After the feed, a register tap needs one builder level and a leaf
buffer, and a gate tap one builder level and a gate copy. The table gives what each stage would
have to take at the tree stage for 3.2 ns at sign-off, with R20's loss of up to 0.40 ns, against
what it took on the latest taps of trial R26 (before the balance pass's own stages).

=======================================  ===========  ==============  =================
stage                                    for 3.2 ns   trial R26 (ns)  loss to sign-off
=======================================  ===========  ==============  =================
port and root input                      0.05         0.05            0.00
root, 1,194 um and 13 trunk inputs       0.60         0.65            0.08
trunk, 1,190 to 1,950 um, four feeds     0.75         0.80 to 1.02    0.06
feed driving the builder level's wire    0.45         0.60 to 0.70    0.00
builder level                            0.45         0.50 to 0.65    up to 0.17
leaf buffer or gate copy                 0.45         0.25 to 0.46    0.08
total                                    2.75         2.85 to 3.53    up to 0.40
=======================================  ===========  ==============  =================

Three stages miss their share, each for a reason in the tables. The root would meet 0.60 ns with
eight trunk inputs, but eight trunk buffers can reach 51 taps only with seven feeds each, and the
trunk then takes 0.77 ns even at 1,300 um. The trunk to a corner tile is 1,950 um of wire, about
0.45 pF with its four feeds, which a ``clkbuf_16`` drives in 0.74 ns from a 0.2 ns edge and in about
0.9 ns from the root's 0.56 ns slew. The feed and the builder level each receive a 0.45 to 0.75 ns
slew, which costs them 0.12 to 0.2 ns over the table's figure at 0.2 ns. The latest tap therefore
lands at about 3.5 ns at the tree stage and 3.8 to 3.9 ns at sign-off.

The changes tried are listed below, each as the tree stage of a trial: R21, R22 and R25 on the
placement of run R17, R23, R26 and R29 on a placement of their own with ``buf_4`` port buffers, and
R27 on a placement with the ``core_clk`` pin moved. The target is the balance pass's, the latest tap
before balancing, and the insertion and skew are ``make clock-tree`` on the tree stage's database at
ss.

======  ==========================================================  ======  =========  ======
run     change                                                      target  insertion  skew
======  ==========================================================  ======  =========  ======
R17     release 1.1's trunk: per quadrant and kind, up to five      3.912
        feeds to a trunk buffer
R21     at most four feeds of one direction to a trunk buffer,      3.807   3.868      0.375
        13 trunk buffers
R22     as R21, taps halved again (200 registers, 75 gate copies)   3.909   3.948      0.354
R23     as R21, with ``buf_4`` port buffers                         3.762   3.866      0.445
R25     as R21, centre bank at 62.5% of the core's width            4.154   4.234      0.396
R26     as R23, builder root buffers taken over by the feeds        3.553   3.653      0.440
R27     as R26, pin and centre bank at 62.5% of the core's width    3.864   3.917      0.408
R29     as R26, gate copies on wide leaf nets get leaf buffers      3.757   3.860      0.438
        like registers
======  ==========================================================  ======  =========  ======

The regrouped trunk took 0.10 ns off. Note that the feeds already sat at the centres of their taps
in run R17's tree-stage database (48 of 51, though the trunk hook placed them at the quadrants'
centres), so that gain is the trunk's and not the feeds'. The step of the tree stage that moved them
was not found. Smaller taps took nothing off, because the 22 trunk buffers that they need load the
root with 0.165 pF of inputs and the local trees lost no level. Taking over the builder's root
buffer took 0.21 ns off. Moving the centre bank towards the dense columns lengthened the root wire
to 1,566 um and the trunk to the west strip's register taps (deskew and the write stage), which are
among the latest, and moving the pin with it still cost 0.31 ns against R26.

The closing run R28 reaches 3.976 ns at ss with a skew of 0.649 ns (2.227 and 0.390 ns at tt, 1.452
and 0.244 ns at ff), against 4.265 and 0.609 ns in R20, so the insertion still misses the target at
ss by 0.48 ns and the skew is met. Its tree stage repeats R26's (the same placement and a balance
target of 3.553 ns). What limits the insertion is the number of stages on the latest path times
their loaded delay, six stages after the port at 0.25 to 1.00 ns each, and not the distance.
Reaching 3.5 ns at ss would need a trunk whose stages each drive one wire and few loads at a sharp
slew, and local trees with compact leaves of gate copies. A double-width rule on the root and trunk
nets would halve their wire resistance (0.23 ns of R20's path) at the cost of wider tracks that the
global router must count. It was weighed and not tried, as were local trees of our own in place of
the builder's. A leaf buffer for every compact group of gate copies on a wide leaf net, as for
registers, came out 0.20 ns later at the tree stage (trial R29), since it adds a stage.

The balance pass leaves a spread of about 0.45 ns at ss and 0.16 ns at ff between the latest rise
arrivals at the tree stage (trial R26), and 0.61 and 0.22 ns at sign-off in run R20. Registers and
gate copies of one tile share only the root, so 5% of the separate path (about 4 ns) counts against
setup and hold between them: about 1.0 ns at ss and 0.37 ns at ff between the latest late and the
earliest early arrival at sign-off (R20), which the flow repairs and sign-off times with its
derates. The leaf loading keeps the typical slew under 150 ps. A gate copy drives at most 10
registers within 100 um, about 0.045 pF with its wire, which a ``sdlclkp_4`` drives with a 0.15 ns
slew at tt, and a leaf ``clkbuf_16`` drives at most 25 registers within 80 um. The SRAM clock pins
get the same rising arrival as the registers, so the bank input registers and the readout capture
see the same edge as the macros that they write and read. The falling edge, on which ``dout0``
launches, is not balanced by the pass, and the half-cycle capture rests on it.

A split gate's copy is clocked about 1 ns before the registers that launch its enable, less its
0.42 ns setup, so a gate enable has about 10.9 ns at ss against 12.0 ns for a register path.

The tree costs area and power. The copies take about 60,000 um2 and the clock delay cells and
buffers about 1,700 cells. At tt with default activity the clock network took about 51 mW of an
estimated 120 mW on the tree of run R10, where the delay elements took 12 mW, and each copy
gates only its own last net of at most 10 registers.

Crossings
~~~~~~~~~

=============================  =================  =================  =========================
signal                         from               to                 scheme
=============================  =================  =================  =========================
write pointer, 5-bit Gray      ``lane_clk{k}``    ``core_clk``       two-flop synchronizer
read pointer, 5-bit Gray       ``core_clk``       ``lane_clk{k}``    two-flop synchronizer
read mux, 33 bits              ``lane_clk{k}``    ``core_clk``       held data, qualified by
                                                                     the synchronized pointer
overflow flag                  ``lane_clk{k}``    ``core_clk``       two-flop synchronizer
reader-running bit             ``core_clk``       ``lane_clk{k}``    two-flop synchronizer
lane reset status              ``lane_rst_n{k}``  ``core_clk``       reset synchronizer
resets                         pins               own domain         reset synchronizer
=============================  =================  =================  =========================

The entry that the core reads is always one whose write the core has seen through the synchronized
write pointer, at least two core cycles after the write, so the 33-bit mux needs no synchronizer.

Resets
------

Every reset is active low, asserted asynchronously and released through a two-flop ``reset_sync``
in its own domain. ``scan_mode`` holds every internal reset inactive.

Core reset alone (``core_rst_n``)
  Clears the core domain: readers, alignment, acquisition, search, readout, register port and every
  register to its reset value. The lane write sides keep writing. The reader-running bits fall, so
  every lane ignores its read pointer and drops its overflow flag. After the release the readers run
  the start rule and the block realigns. The register port takes no request until two core cycles
  after ``core_rst_n`` rises.

Lane reset alone (``lane_rst_n{k}``)
  Empties lane ``k``'s write side: write pointer, input register and overflow flag. Lane ``k``
  writes again two lane cycles after the release. The core sees the reset through a reset
  synchronizer of its own (lane reset status, asserted at once, released two core cycles after
  ``lane_rst_n{k}`` rises). While any lane's status is active, every reader holds in the start rule
  and the deskew output is not valid. After the release all four lanes realign. Acquisition goes on
  and records holes, which set the gap flag.

Minimum length
  Each reset must be held low for at least 8 cycles of every clock that it touches (102.4 ns at
  12.8 ns). The core reset must clear the reader-running bits on the lane sides (two lane cycles
  through the synchronizer, plus a lane cycle of phase) and the register pipeline (four core
  cycles). The lane reset must be seen by the core's status synchronizer, which is set
  asynchronously, and must hold the write pointer at zero long enough for the core's pointer
  synchronizer to settle on it (three core cycles). Eight cycles covers every one of these with
  margin.

Lane buffers
------------

Each lane has a 16-entry, 33-bit buffer (32 data bits and the frame marker). The write side runs on
``lane_clk{k}``. The lane's input register takes the port every lane cycle (the PHY delivers a word
every cycle), and the next cycle writes it into the entry that the write pointer selects. Every entry
has its own ``clock_gate``, enabled only for the write to that entry.

Pointers are 5 bits, binary inside their own domain and Gray-coded across it, and step by exactly
one code. They are never reloaded except by their own domain's reset. Occupancy is the difference of
the two pointers modulo 32.

The lane side flags overflow when its seen occupancy, write pointer less the synchronized read
pointer, reaches 19 (values 19 to 31), and only while the synchronized reader-running bit is high.
The flag then holds until the running bit falls. While the running bit is low, the lane ignores the
read pointer, whose reset is not a Gray step.

Core-side signals of ``lane_buffer``
  ``head[32:0]`` (the entry at the read pointer, ``{frame, data}``, combinational), ``pop``
  (advance the read pointer), ``running`` (reader-running bit), ``occupancy[4:0]`` (synchronized
  write pointer less read pointer), ``write_step`` (the synchronized write pointer moved this
  cycle), ``overflow`` (synchronized flag) and ``lane_active`` (lane reset status, low while the lane
  is in reset).

Deskew
------

Before every alignment attempt (after any reset, a hold timeout, a marker miss or an overflow with
``REALIGN_ON_ERROR`` set, or an ``ALIGN_CMD`` write) all four readers run the start rule. A reader
holds its pointer, with its running bit low, until

* its seen occupancy equals the start level of 2, and
* its synchronized write pointer has been seen to step at least twice since the rule began, and
* no lane's reset status is active.

The second condition keeps a reader from starting on stale entries after a lane reset, when the
write pointer has stopped at zero and the difference to an old read pointer can read 2. A lane that
was over-full discards a lap in this wait, and the words overwritten meanwhile are never read.

Once started, a reader pops one word a cycle until a frame marker is at its head, and then holds.
When all four heads carry a marker, all four are released together in that cycle, and the marker
word is the first valid output word. A lane that has held for 9 cycles ends the attempt if the
markers are still not all at the heads in its tenth cycle of holding. With a marker at the first
lane's head in cycle 0 and at the last lane's head in cycle 9 (8 words of skew and one of phase),
the release therefore happens in cycle 9.

Once aligned, all four readers pop every cycle, and every 256th word must carry a marker on all four
lanes with no marker anywhere else. A miss sets the sticky ``MARKER_MISS`` bit, and with
``REALIGN_ON_ERROR`` starts a new attempt. The deskew output register holds the 128-bit word and a
valid bit, which is high only while aligned.

Occupancy budget
~~~~~~~~~~~~~~~~

The earliest lane holds the most words. In real words it holds 2 (start level as seen) + 3 (write
pointer synchronizer, two flops and a phase) + 9 (8 words of skew and one of phase) + 1 (drift)
= 15 of 16 entries. The write side sees the read pointer up to 3 words late, so its flag at a seen
occupancy of 19 fires only when a real 16 is possible.

Memory and segments
-------------------

Word address ``w`` (0 to 1023) is stored in group ``w mod 2`` (banks 0-3 or 4-7) at row
``w / 2``. Slice ``i`` (samples ``4i`` to ``4i+3``, bits ``[32i+31:32i]``) goes to bank ``i`` or
``i+4``. The write address advances every core cycle while acquiring, whether or not the deskew word
is valid, so the address parity equals a free-running cycle parity (``phase``) for the whole
acquisition. A word that is not valid is not written; the segment's gap flag is set at its close if
such a word lies among the record's words. Each segment opens at its base plus ``phase``.

Memory is divided into 1, 2, 4, 8, 16 or 32 segments of ``S = 1024 / N`` words (``ACQ_CFG``). The
segment size, the pre- and post-trigger counts and the mode are latched when acquisition is armed,
and later writes to them take effect at the next arm. A segment fills as a circular buffer.
``trig_armed`` is high while a trigger would be accepted, that is once ``ACQ_PRE`` words of the
current segment have been stored and no trigger has been taken for it. The trigger word counts as
the first of the ``ACQ_POST`` post-trigger words. After the last post-trigger word the segment
closes, ``trig_seg_done`` pulses, and the next word goes to the next segment. In single mode
acquisition stops after the last segment, and in continuous mode it wraps to segment 0.

Segment record
~~~~~~~~~~~~~~

=================  ======  =============================================================
field              bits    meaning
=================  ======  =============================================================
first address      10      oldest word of the segment (trigger address less the pre count,
                           wrapped inside the segment)
trigger address    10      word that the trigger marks
trigger position   4       ``trig_pos`` of the trigger
timestamp          32      core cycles from the start of acquisition to the trigger word
pre count          10      latched ``ACQ_PRE``
post count         11      latched ``ACQ_POST``
generation         8       steps every time the segment opens
gap                1       a word among the record's pre + post words was not valid
valid              1       cleared when the segment opens, set when it closes
=================  ======  =============================================================

The record length is pre + post words, so a later change of the configuration never changes what a
search or a segment readout covers. Arming clears every valid bit. Every opening of a segment, in
either mode and the first after an ``ARM`` included, reopens it whatever is reading it: its valid
bit clears, its generation steps, and ``segment_ctrl`` broadcasts a reopen pulse with the segment's
index. The index counts in the layout of the pulse's cycle, which an ``ARM`` has already changed
when its first opening is broadcast, so with the segment-size code of that cycle it names the
opened segment's words (a base and a mask). ``readout`` keeps the base and mask of a segment
transfer from its ``START``, and the search engine those of the scanned segment from its first
read. Either is flagged overwritten when an opened segment's words overlap its segment's range
while it runs. The range is all the segment's words in its own layout, not only its record's, so an
``ARM`` with fewer, larger segments flags every earlier segment that its new segment covers, and
one with more, smaller segments flags a segment whose range a new segment overlaps even where none
of the record's words lie in it.
Two aligned ranges overlap when their bases agree outside both masks. The gap flag is set at the close when fewer than pre + post valid words stand in a row
up to the segment's last word.

Record read port
  ``segment_ctrl`` gives the search engine and readout a registered read port each: index in, the
  record's fields out one cycle later, plus the segment-size code, registered as the records are
  so that a record read in the cycle after an ``ARM`` arrives with its own layout. It also drives
  ``reopen`` and ``reopen_index[4:0]``.

Write path
----------

``segment_ctrl`` gives, for the word on the deskew output in the same cycle, ``write_enable``
(acquiring), ``write_address[9:0]`` and ``write_hole`` (word not valid). ``write_interleaver``
registers word and command in the write stage at the west, carries them through one bus register,
and registers them again in the bank input register of each group, in the bank channels. The macro
takes its inputs at the edge that ends that cycle.

A write of group g reaches the bank input register only in cycles whose ``phase`` is g, since the
write address parity follows ``phase``. ``readout`` requests a port-0 read at the bus register stage
with a word address, and ``write_interleaver`` grants a read of group g in the same cycle if the
cycle's ``phase`` is not g, whether or not a write is under way. A read stream at one word address a
cycle, granted once, is then granted in every cycle and never meets a write. Each group's ``clk0``
is gated so that it rises only for an access.

Fixed latencies
~~~~~~~~~~~~~~~

* A word on the deskew output in cycle t is taken by its bank at the edge that ends cycle t+3:
  write stage t+1, bus register t+2, bank input register t+3. That is 4 cycles, within the limit of
  5.
* A trigger at the port in cycle t marks sample ``trig_pos`` of the word on the deskew output in
  cycle t. The input register takes it at the end of cycle t, ``segment_ctrl`` decides in t+1, and
  the record's trigger fields are in the table in t+2: 3 cycles, the limit.

Search and display
------------------

A search pass scans segments ``SEARCH_FIRST`` to ``SEARCH_LAST``. For each, ``search_fetch`` reads
the record. A segment whose record is not valid is skipped and its result marked not scanned.
Otherwise its ``pre + post`` words are read from the first address, wrapping inside the segment,
one word a cycle, on port 1 of the group that holds each word. Consecutive words alternate groups,
so each group's port 1 is read at most every second cycle. Where the next segment starts in the
same group as the last word, one idle cycle is inserted.

Port 1 of each group has its own gated clock, which rises only for a read. The word therefore stays
on ``dout1`` until the group's next read, at least two cycles later, and is captured two cycles after
the read edge. This is a multicycle path of two cycles, and the testbench asserts that no group's
port-1 clock rises in the cycle after a read.

``pattern_match`` keeps the previous word, so that the windows of all 16 offsets, which reach
15 + L - 1 samples, are complete. Offset ``o`` of word ``n`` matches when
``lower[i] <= s[16n+o+i] <= upper[i]`` for every ``i < L``, with unsigned 8-bit samples. That is
2 x 16 x L comparators. Windows that run past the segment's last sample are not reported. The
pattern and the range are latched at the start of a pass.

Each segment gets a saturating 16-bit count of matching windows and the sample index, from the
segment's first sample, of its first match (14 bits) in a 32-entry result table.

In the same pass column ``c`` is the minimum and maximum of the ``c``-th word scanned. The minimum
goes to display bank 0 and the maximum to display bank 1, four columns to a word (column ``4j+i`` in
byte ``i`` of word ``j``), written one byte a cycle through the byte mask. A full record of 1024
words fills 1024 columns, in 1024 cycles plus the pipeline at any L.

Readout
-------

Readout streams beats of 128 bits from memory words, a segment or the display banks. Reads on the
512x32 banks use port 0 in its free slots, with half-cycle capture in the bank channel. Display
reads use port 1 of the display banks. Captured words travel to an eight-entry queue at the east
edge. The round trip from the queue to a channel and back is about six cycles, so readout starts a
read only while it holds a credit, and the credits equal the queue's free entries less the reads in
flight. A beat a cycle is sustained while ``ro_ready`` is high, and no beat is lost when it falls.

Registers
---------

``reg_block`` takes a request from the port, carries it over two register stages to every unit as
``bus_request``, ``bus_write``, ``bus_address[7:0]`` and ``bus_write_data[31:0]``, and collects
each unit's ``bus_read_data[31:0]``, which the unit registers one cycle after the request and
drives to zero when the address is not its own. ``reg_ack`` therefore comes exactly four cycles
after the request is taken.

Floorplan
---------

Macros are 2.66 mm2 (eight 683.1 x 416.5 um, two 479.8 x 397.5 um) and the logic about 0.38 mm2, so
at 45% starting utilization the core is about 6.8 mm2, 2960 x 2280 um at 1.3:1. The outline is
derived from the synthesized area in the flow.

* West strip, about 200 um wide: the four lane buffers stacked north to south beside their pins,
  each with its own clock tree. Deskew and the write stage sit on the strip's east side at mid
  height.
* Bank block: two columns by four rows of 512x32 banks with at least 60 um between macros. Rows 1
  and 2 face each other with their bottom edges (row 1 MX, row 2 R0), as do rows 3 and 4. The
  bottom edge carries ``din0``, ``dout0``, ``wmask0`` and ``addr0[1:0]``, so write data, the bank
  input registers and the readout capture registers sit in these channels. The column channel
  takes the side pins of both columns and their drivers. The ``dout1`` edges face the south strip,
  the middle channel and the north strip, where the search capture registers sit.
* East region: the pattern-match array at mid height, the two display banks beyond it, and the
  readout queue and ``reg_block`` along the east edge by their pins.
* ``segment_ctrl`` fills the middle of the north half, between the bank block and the display
  banks (x from about 1,720 to 2,200 um, y from about 1,380 to 1,960 um in run R10), with the
  trigger pins above it on the north edge (55 to 75% of the width).

Every macro's top edge lies on a boundary of the global router's 6.9 um cells. A cell that holds
part of a top edge loses its vertical capacity, and the pins on that edge then overflowed (run
R04). Bottom edges need no such care.

SRAM pin drive
--------------

Every address, mask, data, write enable and chip select input of both ports of the ten macros has a
last driver of its own, a ``sky130_fd_sc_hd__buf_4`` on the first free site outside the macro edge
beside the pin. The flow places it after global placement and fixes it there, and repair may size it but
not remove it or buffer its pin net, so the pin net is a few microns of wire and one pin. Two cases
differ. A display bank's ``csb0`` and ``web0`` share a net and one buffer, and the sample banks'
``wmask0`` is tied high and keeps its tie cell. The long net behind each buffer is repaired like any
other, to the block's 1.5 ns.

The view limits address and mask slew to 0.04 ns, which is the edge of its own tables. No sky130hd
cell meets that at the slow corner, so these pins are held to a limit of our own. Note that the view
measures slew from 10 to 90% and the cells from 20 to 80%, so a slew at an SRAM pin reads a third
higher than the same edge at the driver. The table gives the driver's transition at the pin, at the
slow corner, from the cell's own tables, and the measured worst after placement.

===========================================  ==========  ==========  =============
case                                         input (ns)  load (fF)   at pin (ns)
===========================================  ==========  ==========  =============
one pin, sharp input                         0.01        6.7         0.078
one pin, input at the block's limit          1.5         6.7         0.121
pin net of 24 fF, input at the limit         1.5         24.4        0.203
limit reached, input at the limit            1.5         about 34    0.25
measured worst at ss, placed (estimate)      0.41        about 16    0.127
measured worst at ff, placed (estimate)                              0.059
===========================================  ==========  ==========  =============

We set the limit to 0.25 ns at both corners, twice the measured worst. A ``buf_4`` whose input sits
at the block's 1.5 ns stays under it up to about 34 fF on its pin net, which is the pin and some
150 um of wire, for a net that is placed under 10 um long. The limit still exposes a pin without a
driver beside it. Before the drivers, a drive-1 bank input register 50 to 66 um from its ``din0``
pin gave 0.32 to 0.35 ns, and ``repair_design`` alone, given the same limit, left 345 pins over it.

The flow's run-time view of each macro carries the limit on these pins, because
``set_max_transition`` in an SDC takes no pins. ``make sram-pins`` holds every one of them to it at
both corners. Sign-off reads the kit's view, so it holds the address and mask pins to the SDC's
1.5 ns as listed macro pins, and the other inputs to the view's own 0.5 ns. The pin capacitance
comes from a typical-only view, so every figure here is an estimate. The setup times that the view
gives at these slews still lie beyond its tables, at about three times their edge instead of
seventy.

Budgets
-------

* Trigger: 12.8 - 8.3 - 0.38 = 4.1 ns from pin to flop and from flop to pin, so the trigger
  registers sit in ``segment_ctrl`` under the north pins, some 350 to 600 um of route away.
* Readout and register port: 12.8 - 5.1 - 0.38 = 7.3 ns each way.
* Lane inputs: 12.8 - 4.6 - 0.38 = 7.8 ns from pin to the input register.
* Search read: two cycles less half a cycle, 19.2 ns, less the access, uncertainty and setup. The
  kit's only hot view of this compiler gives 5.9 to 7.8 ns of access, which leaves over 10 ns.
* Readout read on port 0: half a cycle, 6.4 ns, less the access (0.53 ns typical plus 10% for a
  typical-only view), uncertainty and setup, leaves about 5 ns from ``dout0`` to the capture
  register. This rests on a typical-only view and is an estimate. A hot access of 5.9 to 7.8 ns
  would not meet it, so readout during acquisition is a listed weakness.
* Every port budget counts from the mean clock arrival at the block's registers.

Port buffers
------------

Every signal port has a buffer of its own beside its pin, inserted at placement (``buffer_ports``).
It is a ``buf_4``, the SDC's own driving cell. An input's first cell inside the block then sees the
edge that the SDC's model of the chip's driver gives, and an output drives its pin's wire and the
top's 10 fF through the cell that the chip expects at the other end. A ``buf_4`` takes 0.20 to 0.28
ns at ss into 5 to 30 fF (0.08 to 0.12 ns at ff). Left to choose, the placement picked the delay
cell ``clkdlybuf4s15_1`` for every port in every run up to R20 (352 in run R17), which takes 0.36 to
0.62 ns at ss into the same loads (0.14 to 0.26 ns at ff) and hands on up to 0.46 ns of slew. It
spent up to 0.34 ns of every input's budget and gave every input 0.06 to 0.14 ns of hold margin at
ff that no check asked for. With ``buf_4``, hold repair adds delay only on the inputs whose
registers clock late at ff. The table gives each port group's worst slack in the block's own timing
with the SDC's derates, setup at ss and hold at ff in the functional mode, before (run R20, delay
cells) and after (run R28, ``buf_4``).

============  ===============  ===============  ==============  ==============
ports         setup R20 (ns)   setup R28 (ns)   hold R20 (ns)   hold R28 (ns)
============  ===============  ===============  ==============  ==============
lane inputs   5.214 to 5.314   5.350 to 5.502   0.098 to 0.114  0.329 to 0.363
trigger in    1.011            1.095            0.381           0.371
trigger out   1.805            1.550            0.550           0.488
readout in    0.481            1.191            0.137           0.135
readout out   4.088            4.754            0.250           0.215
scan in       2.496            2.913            0.169           0.179
scan out      0.923            0.669            0.551           0.558
============  ===============  ===============  ==============  ==============

Every input gained setup (0.08 to 0.71 ns), and every input's hold at ff stayed within 0.01 ns of
R20's or grew. The outputs moved with their registers' clock arrivals more than with the buffer: the
new tree clocks the trigger and scan output registers later against the mean arrival (port registers
within 0.392 ns of it in R28, 0.306 ns in R20), which took 0.25 ns from both, while the readout and
register outputs gained 0.67 ns. Every group keeps over 0.13 ns of hold and 0.66 ns of setup.

Timing models
-------------

The top reads the hand-off timing model of each mode and corner with its own derates, the SDC's
5% late and early, applied to the model as to its own cells, and moves every port budget by the
block's mean clock arrival at that corner. Read that way, the model must be pessimistic or within
50 ps of the block's own timing for every port group, check (setup and hold) and mode at ss, tt
and ff. The model check reads each model so and fails a group that is optimistic by more.

Each model is written in the block's own session of that mode and corner, from the full netlist
and the corner's SPEF, with the SDC's ``buf_4`` driving every input so that the arcs see the edge
that the block is signed off with. The tool writes it without the SDC's derates, and it is then
corrected as follows:

* The ``buf_4``'s own delay, which sits on the wires from the pin, is taken out of every arc,
  since the top times its own driver against the pin capacitance.
* A derate at the top never scales a setup or hold value. Each setup and hold value therefore gets
  the block's own loss to its derates on the same input, edge and capturing clock: the block's
  worst slack without derates less its worst slack with them. An input with no timed path to that
  clock in the block, such as a reset, gets the clock's largest loss.
* That loss includes the derate of the reference register from whose arrival the block counts its
  budgets, late for the latest input and early for the earliest, while the top counts a budget
  from the mean arrival. A top that times its own registers flat against the model sees that
  share twice, which is pessimistic by about 5% of the mean arrival.
* Clock-to-output arcs and the clock insertion stay nominal, and the top's derates scale them.

A clock-to-output arc is one value for setup and hold, the latest arrival at its output, with a
load table that the tool builds around the output's last driver. Read without derates, an
output's hold can therefore come out optimistic. With them, the top's hold budget on an output
counts from the mean arrival, 5% above the early arrival of the block's reference register, and
that margin must cover it, which the model check verifies at every corner.

Trigger holdoff
---------------

The trigger holdoff (``ACQ_HOLDOFF``, whose rule the interface notes give) lies in
``segment_ctrl``. The register ``cfg_holdoff[15:0]`` is written at 0x29 and read back there. A
trigger accepted with a holdoff H of 3 or more loads ``holdoff_left[15:0]`` with H - 3, which then
counts down to zero. ``armed_next`` is forced low in the cycle of the accepted trigger and while
``holdoff_left`` is not zero, so ``trig_armed`` is low from the second cycle after the trigger's
port cycle to the last held-off one. The trigger decision itself is unchanged, since it already
takes ``trig_armed`` of the trigger's cycle. ``ARM`` clears ``holdoff_left``. After ``STOP`` or the
last segment ``trig_armed`` stays low until the next ``ARM`` anyway, so neither clears the count,
and a core reset clears both registers.

The holdoff adds a 16-input zero test of ``holdoff_left`` and one AND-OR term to ``armed_next``,
about four gates (1.5 ns at ss) in parallel with the flag's present path. ``holdoff_left`` feeds
itself through a 16-bit decrement, its zero test and a multiplexer, about eight gates (3 ns) in a
12.8 ns cycle, and the read multiplexer gains one term for each of bits 15:0.

Verification
------------

Mutants that no output shows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three mutants of the draw of release 1.1's closing run (R20) survive every testbench run. None
changes an output under any input that the interface allows, so the testbench explains each one
beside the test that comes nearest to it.

* ``search_fetch.result_entry[12].entry[27]`` stuck at 0. Bit 27 of a result is bit 11 of the first
  match index. Segment 12 can close only with 16 or 32 segments, so its record holds at most 64
  words and the index is at most 1024 - L. Bits 10 to 13 of the index are zero in every result of
  that entry. The ``search`` run reads back the largest index that it can hold, a match in the last
  window of a full 64-word record.
* ``reg_block.bus_request`` never reset, and ``lane0.overflow_sync.stage2`` never reset. With
  ``scan_mode`` low the core's internal reset stays asserted through at least two core clock edges,
  since ``reset_sync`` releases it on the second edge after ``core_rst_n`` rises. At the first edge
  in reset each of these flops loads a flop that is itself reset (``port_request``,
  ``overflow_sync.stage1``), and every flop that reads them is held in reset meanwhile. The
  ``reset_core`` run asserts the core reset with a request on the register bus and again with every
  lane's overflow flag held, and checks ``reg_ack`` and ``OVERFLOW`` after it.

Only a core reset that ends between two clock edges could show the last two, and that needs a pulse
on ``scan_mode``, which is static and 0 in functional use.

Trigger holdoff tests
~~~~~~~~~~~~~~~~~~~~~

The holdoff is tested in the ``trigger`` run, after release 1.2's trigger steps. The bench may have
at most twelve runs and release 1.2 uses all of them, so the holdoff has no run of its own. The model keeps every write to ``ACQ_HOLDOFF`` with the cycle
in which it was taken, and holds off a trigger accepted in cycle v by the last write taken in v-2 or
earlier. A core reset clears that list. Every acquisition below is replayed through the model, so
``trig_armed`` and ``trig_seg_done`` are compared in every cycle, and every record and stored word
is checked. The checks in the right-hand column come on top of that and use only the port trace and
the records.

=============================  ================================================  =========================================
rule                           steps                                             own check
=============================  ================================================  =========================================
H = 0, 1 and 2 as release 1.2  at each value: ``trig_in`` held high into 32      segments close exactly 2 cycles apart,
                               segments (``ACQ_PRE`` 0, ``ACQ_POST`` 1),         timestamps of consecutive segments
                               triggers as soon as armed, random triggers        differ by 2
                               (``ACQ_PRE`` 5, ``ACQ_POST`` 7)
holdoff length                 ``trig_in`` held high with H = 3, 4, 5, 7, 8,     segments close exactly H cycles apart
                               9, 16, 17, 100, 1000, one value from 1100 to
                               3000, and 32769, with junk in bits 31:16 of
                               every write
last held-off and first free   single triggers in v, v+H-1, a few cycles after   ``trig_armed`` high in v and v+1, low
cycle                          v+H, and exactly H cycles after that, for every   in v+2 to v+H-1, high from v+H. The
                               H below 300 above                                 trigger in v+H-1 is ignored and the one
                                                                                 in the first free cycle is accepted
                                                                                 (``trig_seg_done`` two cycles later)
across segment boundaries      ``ACQ_PRE`` 0 and ``ACQ_POST`` 1 (above),         timestamps of consecutive segments
                               ``ACQ_PRE`` 6 and ``ACQ_POST`` 3 with H = 8, 9,   differ by the largest of H,
                               10 and 40, ``ACQ_PRE`` 2 and ``ACQ_POST`` 12      ``ACQ_PRE + ACQ_POST`` and 2
                               with H = 5 and 15, triggers as soon as armed
``ACQ_STATUS.ARMED``           read during a holdoff of 300 and after one of 40  ``ARMED`` 0 with ``ACQUIRING`` 1, then
                                                                                 both 1
write during a holdoff         40 written during a holdoff of 300, triggers 120  the running holdoff keeps 300 and the
                               and 299 cycles after the first, then at 300, 39   next one runs 40
                               and 40
write timing                   10 written over 50 in the cycle of a trigger,     only the last trigger gets 10
                               one cycle before one and two cycles before one
random                         four acquisitions into 32 segments, single and    model only
                               continuous, random triggers and counts,
                               ``ACQ_HOLDOFF`` from 0 to 24 rewritten six
                               times while acquiring
``ARM``, ``STOP``, end of an   ``ACQ_HOLDOFF`` 65535: ``ARM`` during a           the ignored ``ARM`` sets ``CMD_IGNORED``
acquisition, core reset        holdoff, then ``STOP``, a single acquisition      with ``ARMED`` 0. After each case the
                               that ends inside a holdoff, and a core reset      next acquisition takes a trigger in its
                               during a holdoff with 65535 written again after   first cycle (timestamp 0) and its second
                               it                                                segment stays open. ``ACQ_HOLDOFF`` reads
                                                                                 0 after the core reset
=============================  ================================================  =========================================

The register itself is checked by the ``registers`` run through the model's register map: its reset
value, a random and an all-ones write (bits 15:0 read back, bits 31:16 read zero) and reads that
carry write data. The ``reset_core`` run reads it after every core reset. Against release 1.2's RTL
the bench fails in ``trigger`` at its first holdoff of 3 and in ``registers`` at the read-back,
while the steps at H = 0, 1 and 2 pass.

Weaknesses
..........

* No mutant of the sign-off's draw lies in the holdoff logic, so the mutant figure says nothing
  about it. Two further draws (``--seed 2`` and ``--seed 3``), made before the reopen, gap and
  port-0 rules were met, placed none there either.
* Those two draws left survivors in release 1.2's logic, which the release 1.2 bench does not
  kill either and which stay open: ``segment_ctrl.cfg_segments_log2[1]`` stuck at 0 in
  ``cfg_size``, ``segment_ctrl.entry[16].decide`` inverted (in ``entry[16].pre``), bit 7 of
  ``minmax.half_min[0]`` in ``write_min``, and ``minmax.half_valid``, ``deskew.timeout_seen`` and
  ``lane0.lane_reset.stage2`` never reset, and ``lane3.read_sync.stage1[0]`` inverted. None of
  them has been worked through to a test or to a reason why no output shows it.
* The longest holdoff that is watched to its end is 32769 cycles. The value 65535 is written and
  read back, and it is used where a holdoff must be cut short, but it never runs out.
* A core reset during a holdoff is applied once, at a random point of a holdoff of 65535 cycles.
* A failure in the holdoff steps fails the ``trigger`` run, which also carries release 1.2's trigger
  checks.

Reopen, gap and port-0 tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three tests hold the reopen, gap and port-0 rules of the interface notes. Each shares a run with an
earlier test, since the bench has no run to spare: a run's ``+test`` and ``+seed`` take lists, and
each later test starts from power-on with its own seed.

====================  ===============  ==================================================================
test                  run              steps and checks
====================  ===============  ==================================================================
``reopen_arm``        ``continuous``   A single ``ARM`` 95 cycles into the search of a 1024-word segment,
                                       and a continuous two-segment ``ARM`` that opens segment 1 under
                                       its scan: ``OVERWRITTEN`` 1 for the reopened segment, an exact
                                       clean result for segment 0. A segment readout with random
                                       ``ro_ready`` and an ``ARM`` 60 cycles after its first beat, single
                                       and continuous: ``RO_STATUS.OVERWRITTEN`` set, all 1024 beats,
                                       old words before the reopen. An 8-beat readout whose reads all
                                       precede the ``ARM``: not flagged. Steps ``reopen_fewer`` and
                                       ``reopen_more``: a readout of segment j of 2 to 8 with
                                       ``ro_ready`` high one cycle in four, under an ``ARM`` with
                                       fewer or more segments at a random beat, and a search under
                                       an ``ARM`` with fewer: ``OVERWRITTEN`` exactly where a new
                                       segment over the segment's words opens in time, each beat
                                       the record's word until its address is written again.
                                       Step ``arm_edge``: a search of two segments under an ``ARM``
                                       into more segments at four cycles around the take of the
                                       second record: each result exact or not scanned
``gap_record``        ``align_skew0``  Holes made by ``ALIGN_CMD.REALIGN`` before, at and after the
                                       record's first and last words (``ACQ_POST`` 1, 30 and 50), and
                                       the case of 100 pre and 100 post words with every hole before
                                       the first address: gap set exactly when a hole lies among the
                                       record's words, found by reading the memory back
``readout_steady``    ``readout``      A 600-beat memory readout with ``ro_ready`` high, an ``ARM``
                                       about 20 beats in, and again with a realignment so that writes
                                       resume during the transfer, at both start-address parities and
                                       both command-cycle parities: a beat in every cycle after the
                                       first, each the word of its address
====================  ===============  ==================================================================

Against the RTL before these rules were met, each of the three fails (``OVERWRITTEN`` 0 under all
four reopens, gap 1 with no hole among the record's words, a beat two cycles after the one before),
while the test that comes first in its run passes. Each also passed six further seeds on the
present RTL and failed all six on the earlier one.
Against release 1.3's RTL, ``reopen_fewer`` and ``reopen_more`` fail (``OVERWRITTEN`` 0 where a new
segment covered the transfer or the searched segment, and 1 where only the index matched), and
``arm_edge`` fails with a wrong clean result in the cycle of the record take. Four further seed pairs of
the run pass on the present RTL and fail on the earlier one.

* The bench may not reach inside the design, so the rule that a port-0 read never meets a write of
  its group in one cycle is checked only through the ports (a beat every cycle). A checker bound to
  ``write_interleaver`` outside the project never fired in the twelve runs and fired once the
  schedule was removed.
* Two hand mutants survive every run: ``need`` not reloaded at a close, and the ``ACQ_POST = 1``
  close keeping the old ``need``. Neither shows at the ports, since ``need`` never exceeds the
  record's length and a segment holds at least pre + post words before it closes.
* The readout cases drive ``ro_ready`` at random, not one cycle in three, and the search checks
  bound the scan window loosely (from ``START`` to ``DONE``).
