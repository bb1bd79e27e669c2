Shelf-ACQ interface
===================

This is what the ports and registers of ``shelf_acq`` show. Every input is sampled at the rising
edge of its clock and every output changes after that edge. "Cycle t" is a core clock cycle unless a
lane clock is named.

Ports
-----

==============================  ====  ================  ==============================================
port                            dir   clock             function
==============================  ====  ================  ==============================================
``lane_clk{k}`` (k = 0 to 3)    in                      lane k's recovered clock, 12.8 ns nominal
``lane_rst_n{k}``               in    async             lane k's reset, active low
``lane{k}_data[31:0]``          in    ``lane_clk{k}``   four samples, byte j is sample 4j+k of the word
``lane{k}_frame``               in    ``lane_clk{k}``   frame marker, high on every 256th word
``core_clk``                    in                      core clock, 12.8 ns
``core_rst_n``                  in    async             core reset, active low
``trig_in``                     in    ``core_clk``      trigger
``trig_pos[3:0]``               in    ``core_clk``      sample of the trigger word that the trigger marks
``trig_armed``                  out   ``core_clk``      a trigger in this cycle would be accepted
``trig_seg_done``               out   ``core_clk``      one-cycle pulse when a segment closes
``ro_data[127:0]``              out   ``core_clk``      readout beat
``ro_valid``                    out   ``core_clk``      beat valid
``ro_last``                     out   ``core_clk``      last beat of a transfer
``ro_ready``                    in    ``core_clk``      sink takes the beat
``reg_req``                     in    ``core_clk``      register request, held until ``reg_ack``
``reg_write``                   in    ``core_clk``      1 write, 0 read
``reg_addr[7:0]``               in    ``core_clk``      register address (word address)
``reg_wdata[31:0]``             in    ``core_clk``      write data
``reg_ack``                     out   ``core_clk``      one-cycle acknowledge
``reg_rdata[31:0]``             out   ``core_clk``      read data, valid with ``reg_ack``, else zero
``scan_en``                     in    static            scan shift enable, 0 in functional use
``scan_mode``                   in    static            test mode, 0 in functional use
``scan_in[11:0]``               in                      scan chain inputs
``scan_out[11:0]``              out                     scan chain outputs (tied low in the RTL)
==============================  ====  ================  ==============================================

Lanes
-----

Each lane delivers one 32-bit word and its frame marker every ``lane_clk{k}`` cycle. Byte ``j`` of
lane ``k``'s word is sample ``4j+k`` of the core word, so the four lanes' words of one frame
position form one 16-sample core word. The marker is high on the first word of every 256-word frame,
at the same frame position on all four lanes. The lanes may be skewed against each other by up to
eight words, and their clocks have arbitrary and drifting phase against ``core_clk``.

The block aligns itself after every reset. ``ALIGN_STATUS.ALIGNED`` rises within three marker
periods (768 core cycles) of the end of the last reset, when the lanes carry markers and lie within
the skew. Words that arrive while a lane is in reset are dropped.

Register port
-------------

A request is taken in the first cycle t in which ``reg_req`` is high, the port is idle and the core
is out of reset. ``reg_ack`` is high in cycle t+4 exactly, with ``reg_rdata`` for a read. The host
holds ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` from t through t+4. In cycle t+5
the port is idle again, and a request then present is taken in that cycle, so back-to-back requests
take five cycles each.

A request presented while ``core_rst_n`` is low, in the cycle in which it rises or in the next one,
is not taken. It is taken in the first cycle after that, if still held. An address that names no
register reads as zero, and a write to it is acknowledged and has no effect.

Registers are word addressed. Bits not listed read as zero. "W1C" bits are sticky and are cleared
by writing 1. Commands (CMD registers) are write-only and read as zero. A write takes effect two
cycles after the request is taken, in cycle t+2, and a read returns the state of cycle t+2 (for
example, ``ARMED`` is ``trig_armed`` of cycle t+2). An ``ACQ_CMD`` write taken in cycle t acts from
the word on the deskew output in cycle t+3: after ``ARM`` that word is the first one stored, and
after ``STOP`` the word of cycle t+2 is the last one stored.

Register map
~~~~~~~~~~~~

=======  ==================  ====  ================================================================
address  name                type  fields
=======  ==================  ====  ================================================================
0x00     ``ID``              RO    ``0x53414351``
0x01     ``PARAM``           RO    [4:0] ``PATTERN_LENGTH``
0x10     ``ALIGN_CTRL``      RW    [0] ``REALIGN_ON_ERROR`` (reset 1)
0x11     ``ALIGN_STATUS``    RO,   [0] ``ALIGNED`` (live); [7:4] ``OVERFLOW`` per lane (W1C);
                             W1C   [8] ``MARKER_MISS`` (W1C); [9] ``HOLD_TIMEOUT`` (W1C);
                                   [15:12] ``LANE_RESET`` per lane (W1C);
                                   [31:24] ``ATTEMPTS``, saturating at 255, cleared by writing
                                   bit 24
0x12     ``ALIGN_CMD``       CMD   [0] ``REALIGN``
0x20     ``ACQ_CFG``         RW    [2:0] ``NSEG_LOG2`` (0 to 5, 1 to 32 segments);
                                   [8] ``CONTINUOUS``
0x21     ``ACQ_PRE``         RW    [9:0] pre-trigger words
0x22     ``ACQ_POST``        RW    [10:0] post-trigger words
0x23     ``ACQ_CMD``         CMD   [0] ``ARM``; [1] ``STOP``
0x24     ``ACQ_STATUS``      RO,   [0] ``ACQUIRING``; [1] ``ARMED`` (as ``trig_armed``);
                             W1C   [2] ``DONE`` (single mode finished, cleared by ``ARM``);
                                   [12:8] current segment; [16] ``CFG_ERROR`` (W1C);
                                   [17] ``CMD_IGNORED`` (W1C)
0x25     ``REC_INDEX``       RW    [4:0] segment whose record ``REC_W0`` to ``REC_W2`` read
0x26     ``REC_W0``          RO    [9:0] first address; [19:10] trigger address;
                                   [23:20] trigger position; [24] gap; [25] valid
0x27     ``REC_W1``          RO    [31:0] timestamp
0x28     ``REC_W2``          RO    [9:0] pre count; [20:10] post count; [28:21] generation
0x29     ``ACQ_HOLDOFF``     RW    [15:0] ``HOLDOFF``, trigger holdoff in core cycles (present
                                   from release 1.3; in release 1.2 the address names no
                                   register)
0x30     ``SEARCH_RANGE``    RW    [4:0] ``FIRST``; [12:8] ``LAST``
0x31     ``SEARCH_CMD``      CMD   [0] ``START``
0x32     ``SEARCH_STATUS``   RO,   [0] ``BUSY``; [1] ``DONE`` (cleared by ``START``);
                             W1C   [2] ``CMD_IGNORED`` (W1C); [3] ``WRITE_IGNORED`` (W1C);
                                   [4] ``RANGE_ERROR`` (W1C)
0x33     ``RESULT_INDEX``    RW    [4:0] segment whose result ``RESULT`` reads
0x34     ``RESULT``          RO    [15:0] match count, saturating; [29:16] first match index;
                                   [30] ``OVERWRITTEN``; [31] ``SCANNED``
0x40+i   ``PAT_LOWER[i]``    RW    i = 0 to 3: byte b is ``lower[4i+b]``, for ``4i+b < L``
0x44+i   ``PAT_UPPER[i]``    RW    i = 0 to 3: byte b is ``upper[4i+b]``, for ``4i+b < L``
0x50     ``RO_SOURCE``       RW    [1:0] 0 memory range, 1 segment, 2 display
0x51     ``RO_START``        RW    [9:0] word address, segment index [4:0], or display word [7:0]
0x52     ``RO_LENGTH``       RW    [10:0] beats, for memory range and display
0x53     ``RO_CMD``          CMD   [0] ``START``
0x54     ``RO_STATUS``       RO,   [0] ``BUSY``; [1] ``OVERWRITTEN`` (last transfer);
                             W1C   [2] ``REFUSED`` (W1C); [3] ``CMD_IGNORED`` (W1C);
                                   [4] ``WRITE_IGNORED`` (W1C)
=======  ==================  ====  ================================================================

Reset values are zero except ``ALIGN_CTRL.REALIGN_ON_ERROR`` (1), ``ACQ_POST`` (1) and
``PAT_UPPER`` (all ones), so that after reset every window matches. Pattern bytes at or beyond L
read as zero and ignore writes.

Reading ``REC_W0`` copies the whole record of ``REC_INDEX`` into a holding register, and
``REC_W1`` and ``REC_W2`` read that copy, so the three words always belong together even if the
segment is reopened between the reads.

Alignment
---------

``ALIGNED`` is high while the deskew output is valid. ``OVERFLOW[k]`` sets when lane k's write side
flags overflow, ``MARKER_MISS`` when a frame position that should carry a marker on all four lanes
does not, or a marker appears anywhere else, and ``HOLD_TIMEOUT`` when an attempt ends because a
lane held its marker for ten cycles without the others. ``LANE_RESET[k]`` sets when lane k's reset
is seen. ``ATTEMPTS`` counts started alignment attempts. With ``REALIGN_ON_ERROR`` set, an overflow
or a marker miss starts a new attempt. ``ALIGN_CMD.REALIGN`` always starts one. ``ALIGNED`` is
then high again within 768 cycles of the cycle in which the command acts or the error is flagged,
when the lanes carry markers and lie within the skew.

Status details
~~~~~~~~~~~~~~

* ``OVERFLOW[k]`` sets on the rising edge of lane k's synchronized flag, so with
  ``REALIGN_ON_ERROR`` set an overflow starts one new attempt, not one every cycle.
* The word that shows a marker miss is still output as valid. ``MARKER_MISS`` sets, and with
  ``REALIGN_ON_ERROR`` ``ALIGNED`` falls, one cycle later.
* ``LANE_RESET[k]`` sets in every cycle in which lane k's reset status is active, also while the
  core comes out of its own reset with the lane still in reset. It stays clear when ``core_rst_n``
  and ``lane_rst_n{k}`` rise in the same core cycle.
* ``ATTEMPTS`` counts an attempt when it begins with every lane active. A set of a sticky bit wins
  over a W1C clear in the same cycle.

Lane reset and realignment time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While a lane's reset status is active the other lanes keep writing, every reader holds, ``ALIGNED``
is low and no attempt starts. Acquisition goes on, and its cycles without a valid word are holes,
which set the gap flag of a record whose words include them. After the last ``lane_rst_n{k}`` rises,
``ALIGNED`` is high and the block is storing words again within 308 cycles, when the lanes carry
markers and lie within the skew. This bound holds whenever ``core_rst_n`` rose in the cycle of that
release or earlier. Lane and core cycles count alike here, because the clocks share one period. The
deskew output is valid from the cycle in which ``ALIGNED`` rises, so a stored word later than the
bound is never a hole.

We count the bound from the release as follows.

==========================  ======  ==============================================================
step                        cycles  reason
==========================  ======  ==============================================================
last start word taken       35      The reset lane takes its first word on the third lane edge
                                    after the release, with its write pointer at zero. Its reader
                                    starts at seen occupancy 2 after at least two seen steps, which
                                    takes at most 34 writes because the level recurs every 32, and
                                    it starts on the word written two before.
next marker taken           256     One frame on the earliest lane. Every reader reaches this
                                    marker, since it lies beyond every start word.
latest lane takes it        9       8 words of skew and one of phase.
marker to ``ALIGNED``       8       Entry write (1 lane cycle), write pointer synchronizer and
                                    phase (3), the reader running 2 to 3 words behind the seen
                                    pointer (3), ``ALIGNED`` register (1).
total                       308
==========================  ======  ==============================================================

The readers of the other lanes start within 34 steps of the start rule, which begins 3 core cycles
after the release (two synchronizer flops, a phase, and one cycle that clears the step counts), so
their start words are taken earlier. A marker taken before lane edge 35 can be reached by some
readers and passed by others. Their attempt then ends in a hold timeout, and the new start rule
ends long before the next marker, which every reader reaches, so the bound holds.

When the core and every lane are released together, every pointer starts from zero. Lanes without
skew whose edges of each word fall on one side of the release start their readers on the same word
and align at the first attempt (``ATTEMPTS`` reads 1 and ``HOLD_TIMEOUT`` stays clear). Where the
release falls between their edges of one word, a lane whose edge came first starts one word later,
and a marker within 35 words of the release can end the first attempt in a hold timeout, as above.

A lane's clock may stop while its reset is asserted, as when its PHY loses lock, and restart at
another phase. The bound then counts from a release that follows at least 8 cycles of the
restarted clock.

Acquisition
-----------

Writing ``ACQ_CMD.ARM`` latches ``ACQ_CFG``, ``ACQ_PRE`` and ``ACQ_POST``, clears every record's
valid bit, clears ``DONE``, and starts acquisition into segment 0 with the next word. The segment
size is ``S = 1024 >> NSEG_LOG2`` words. The configuration is legal when ``NSEG_LOG2 <= 5``,
``1 <= ACQ_POST`` and ``ACQ_PRE + ACQ_POST <= S``. An ``ARM`` with an illegal configuration, or
while acquiring, is ignored and sets ``CFG_ERROR`` or ``CMD_IGNORED``. ``STOP`` ends acquisition at
once, and the open segment's record stays not valid. For a ``STOP`` taken in cycle t,
``trig_armed`` is low from cycle t+3, also in the cycle after an accepted trigger.

While acquiring, one word address is used every core cycle, so the stored words of a segment are
consecutive samples, with a hole wherever the deskew output was not valid.

Let the first word of a segment be on the deskew output in cycle o. ``trig_armed`` is high in cycle
v when at least ``ACQ_PRE`` of the segment's words came before cycle v, no trigger has been
accepted for the segment, and no trigger holdoff holds it low (below; release 1.3). A trigger
(``trig_in`` high) in cycle v is accepted if and only if ``trig_armed`` is high in v. It marks
sample ``trig_pos`` of the word on the deskew output in cycle v, the trigger word. In cycle v+1
``trig_armed`` still shows high, and a trigger then is ignored. From cycle v+2 on, ``trig_armed``
follows the rule above again, for the next segment once it has opened. The trigger word is the
first of ``ACQ_POST`` post-trigger words. The segment's last word is the one in cycle
L = v + ``ACQ_POST`` - 1, and the next segment's first word is the one in L+1. ``trig_seg_done`` is
high in cycle L+2 only. The record's trigger fields are readable from cycle v+2.

Trigger holdoff
~~~~~~~~~~~~~~~

Present from release 1.3. Let a trigger be accepted in cycle v, and let H be the value of
``ACQ_HOLDOFF`` written by the last write taken in cycle v-2 or earlier (0 after a core reset). A
trigger in a later cycle w of the same acquisition is accepted only if w - v >= H, on top of every
rule above: the holdoff runs in cycles v+1 to v+H-1.
``trig_armed``, and with it ``ACQ_STATUS.ARMED``, is low in cycles v+2 to v+H-1, the first cycle in
which the registered flag can show the trigger being v+2. In cycle v+1 it shows what it would show
without a holdoff, and a trigger then is ignored as before. From cycle v+H on, ``trig_armed``
follows the rules above again. So, for H >= 3:

* a trigger in cycle v+H-1, the last held-off cycle, is ignored, and ``trig_armed`` is low in it;
* a trigger in cycle v+H, the first free one, is accepted if and only if ``trig_armed`` is high in
  v+H, which the segment's own rules decide. With ``ACQ_PRE = 0`` and ``ACQ_POST = 1`` every
  trigger closes its segment and the next one opens at once, so it is high, unless the trigger
  closed the last segment of a single acquisition.

H = 0, 1 and 2 hold nothing, and the block behaves exactly as release 1.2 does, cycle for cycle,
since a trigger in the cycle after an accepted one is already ignored. A holdoff runs across
segment boundaries: the next segment opens and stores its words as before, and its pre-trigger
count runs from its opening, but ``trig_armed`` stays low until both the pre-trigger count and the
holdoff allow it. ``ARM`` starts an acquisition with no holdoff running. ``STOP`` and a core reset
end a running holdoff, so the next ``ARM`` starts with none, and a core reset also returns
``ACQ_HOLDOFF`` to 0. A write to ``ACQ_HOLDOFF`` taken in cycle t takes effect in cycle t+2, as for
every register, and applies to triggers accepted in cycle t+2 and later. A trigger accepted in
cycle t+1 still starts a holdoff of the old value, and a holdoff that is already running keeps the
length with which it started. ``ACQ_HOLDOFF`` reads back bits 15:0 as written, and bits 31:16 as
zero.

The timestamp is v - s, where s is the cycle of the acquisition's first word. The first address is
the trigger address less ``ACQ_PRE``, wrapped inside the segment. A segment's words in time order
are the ``ACQ_PRE + ACQ_POST`` words from the first address, wrapping inside the segment.

The generation counts every opening of the segment since core reset, so its first opening gives 1.
Every opening, in either mode and the first after an ``ARM`` included, is a reopen for a search or a
segment readout of every segment whose range it overlaps. A segment's range is all its words in its
own layout, not only its record's. A new acquisition's segments can be larger than the last one's,
so one opening can overlap the ranges of several earlier segments. The gap flag is set when a word that was not valid lies
within the record's words. A segment that closes in the cycle of a ``STOP`` still closes valid, and
the next segment does not open. In continuous mode with one segment, its closing and its reopening
fall together and the opening wins, so its record is valid for one cycle at most. A search or a
segment readout of it is then not scanned or refused, or, if it starts in that cycle, flagged
``OVERWRITTEN``. A memory-range readout returns whatever the bank holds.

With a segment's last word in cycle L, its valid bit is 1 from cycle L+1 (L+2 with ``ACQ_POST = 1``)
and 0 again from cycle o+1 when the segment next opens in cycle o. A ``REC_W0`` read taken in cycle
t finds the valid bit of cycle t+2, a search ``START`` that of cycle t+2 for the first segment of
its range, and a segment readout ``START`` that of cycle t+1. While the valid bit is 0, the record's
fields other than the generation are free.

In single mode ``DONE`` sets and acquisition stops when the last segment closes, in cycle L+1 after
its last word L (L+2 with ``ACQ_POST = 1``). From that cycle ``ACQUIRING`` is 0 and an ``ARM`` that
takes effect there or later starts a new acquisition. One that takes effect earlier is ignored with
``CMD_IGNORED``. In continuous mode the next segment after the last is segment 0, which is reopened:
its valid bit clears and its generation steps.

Search
------

``SEARCH_CMD.START`` latches ``SEARCH_RANGE`` and the pattern, clears ``DONE`` and every entry of
the result table, and sets ``BUSY``. ``FIRST > LAST`` sets ``RANGE_ERROR`` and starts nothing. Each
segment of the range in turn is scanned as the specification describes. A segment whose record is
not valid when its scan starts gets ``SCANNED = 0``. A segment gets ``OVERWRITTEN = 1`` when,
between the start of its scan and its last read, it is reopened or a new acquisition opens a segment
that overlaps the scanned segment's range (any of its words in its own layout, not only the
record's), and its count and index describe whatever was read. For each scanned segment, the count is the number of windows ``(word, offset)`` that match and
lie wholly inside the segment's ``pre + post`` words, saturating at 65535, and the index is the
sample position of the first matching window from the segment's first sample (0 with a count of 0).
``BUSY`` falls and ``DONE`` rises after the last segment's result is written. ``DONE`` is set within
24 + W + 3(N - 1) cycles of the cycle in which the ``START`` request is taken, for N segments in the
range and W words in the records scanned (1048 cycles for one segment of 1024 words).

The display banks then hold column c, for the c-th word of the pass: the minimum sample in display
bank 0 and the maximum in display bank 1, byte c mod 4 of word c / 4. Columns beyond the pass's word
count keep their old values.

Readout
-------

``RO_CMD.START`` starts a transfer with the latched ``RO_SOURCE``, ``RO_START`` and
``RO_LENGTH``:

======  ==============  ==============================================================
source  beats           beat n
======  ==============  ==============================================================
0       ``RO_LENGTH``   stored word at address (``RO_START`` + n) mod 1024
1       pre + post      stored word n of the segment in time order (its record's words)
2       ``RO_LENGTH``   bits [31:0] display bank 0 word (``RO_START`` + n) mod 256,
                        bits [63:32] display bank 1 word, bits [127:64] zero
======  ==============  ==============================================================

A transfer with a length of 0, from a segment whose record is not valid, or with ``RO_SOURCE`` 3,
sets ``REFUSED`` and sends nothing. Every ``START`` that is not ignored clears ``OVERWRITTEN``.
``BUSY`` stays high until the last beat has moved. A beat moves in a cycle in which ``ro_valid`` and ``ro_ready`` are both high.
``ro_valid`` stays high with the beat unchanged until it moves, and ``ro_last`` is high with the last
beat. While ``ro_ready`` is held high, beats follow every cycle after the first. ``OVERWRITTEN`` of a
segment transfer sets if, before its last read, the segment is reopened or a new acquisition opens
a segment that overlaps the transfer's segment (any of its words in its own layout, not only the
record's), whatever the new segment count. A memory-range transfer
returns whatever the banks hold, including an open segment's words.

Where requests meet
-------------------

===========================================  ==================================================
case                                         outcome
===========================================  ==================================================
trigger while ``trig_armed`` is low          ignored (before the pre count is reached, and
                                             between segments)
trigger in the cycle after an accepted       ignored, even where the next segment has opened
trigger                                      (``ACQ_POST = 1``)
trigger in the cycle after a segment's       belongs to the next segment, accepted only if
last word                                    ``trig_armed`` is high (``ACQ_PRE = 0``)
trigger while a holdoff runs (release 1.3)   ignored; ``trig_armed`` is low from the second
                                             cycle after the accepted trigger
trigger in the first cycle after a holdoff   accepted if ``trig_armed`` is high, as any other
(release 1.3)                                trigger
``ACQ_HOLDOFF`` written while a holdoff      the running holdoff keeps its length; the new
runs (release 1.3)                           value applies to triggers from cycle t+2, for a
                                             write taken in cycle t
``STOP`` or core reset while a holdoff       the holdoff ends; the next ``ARM`` starts with
runs (release 1.3)                           none
``ARM`` while acquiring                      ignored, ``CMD_IGNORED``
``ARM`` and ``STOP`` in one ``ACQ_CMD``      ``STOP`` acts if acquiring, and the ``ARM`` is
write                                        ignored, ``CMD_IGNORED``
``STOP`` while not acquiring                 no effect, no flag
``ACQ_CFG``, ``ACQ_PRE``, ``ACQ_POST``       written at once, used from the next ``ARM``
written while acquiring
search over an open or reopened segment      not scanned, or flagged ``OVERWRITTEN``
``START`` of a search while busy             ignored, ``SEARCH_STATUS.CMD_IGNORED``
``SEARCH_RANGE`` or a pattern register       ignored, ``SEARCH_STATUS.WRITE_IGNORED``
written while busy
readout ``START`` while busy                 ignored, ``RO_STATUS.CMD_IGNORED``
``RO_SOURCE``, ``RO_START``, ``RO_LENGTH``   ignored, ``RO_STATUS.WRITE_IGNORED``
written while busy
memory readout of an open segment            whatever the banks hold
segment readout across a reopen              beats sent, ``OVERWRITTEN``
``ARM`` with another segment count during    ``OVERWRITTEN`` where a new segment that overlaps
a segment readout or a search                the transfer's or the searched segment's range
                                             opens before its last read
record read across a reopen                  ``REC_W1`` and ``REC_W2`` give the copy taken at
                                             ``REC_W0``
a write and a read of one register in one    the port takes one request at a time, so the
request sequence                             order of the requests is the order of effect
search and readout at once                   free; each uses its own port
register request in the first cycles after   not taken in the cycle in which ``core_rst_n``
``core_rst_n`` rises                         rises or in the next one, then taken at once
lane words during the lane's reset           dropped
trigger during core reset                    ignored
===========================================  ==================================================

Core reset returns every register, table and flag to its reset value, stops every unit and drops
``ro_valid``. A lane reset alone drops ``ALIGNED`` until the block realigns and leaves the
registers as they were, apart from ``LANE_RESET``, ``ATTEMPTS`` and ``HOLD_TIMEOUT``.
