Shelf-ACQ integration notes
===========================

These notes are for the chip team that places four Shelf-ACQ blocks, one per analog channel.

Clocks and resets
-----------------

* ``core_clk`` comes from the chip's sample-clock divider at 12.8 ns. Each ``lane_clk{k}`` is the
  PHY's recovered clock for lane k, mesochronous with ``core_clk``. The block treats all five as
  asynchronous, so no clock relation needs to be kept at the top.
* Every reset is asynchronous and active low, and must be held for at least 8 cycles of every clock
  it touches. ``scan_mode`` holds every internal reset inactive.

Ports and budgets
-----------------

* Lanes and their clocks are on the west edge, with a 4.6 ns input delay from each lane clock. The
  PHYs must adjoin the block.
* The trigger interface is on the north edge between 55 and 75% of its length, over ``segment_ctrl``,
  with 8.3 ns of input and output delay.
  The trigger block depends on the two fixed latencies of the specification: a trigger in cycle t
  marks the word on the deskew output in cycle t, and a word on the deskew output in cycle t is
  stored at the edge that ends cycle t+3.
* The readout stream and the register port are on the east edge, with 5.1 ns of input and output
  delay.
* The scan ports are on the south edge. In functional use ``scan_en`` and ``scan_mode`` must be 0.

Power
-----

The met5 stripes are the block's supply pins. The chip grid must feed them at their west and east
ends, as the block's IR-drop analysis assumes. The macros draw about 5 mW each (512x32) and 3 mW
each (256x32).

Known weaknesses
----------------

* The SRAM macros have a typical timing view only. Search reads use a two-cycle capture with a wide
  margin. Readout reads on port 0 use a half-cycle capture, whose margin rests on the typical view
  with a 10% derate and is an estimate. The kit's only hot view of this compiler gives 5.9 to 7.8
  ns of access, which this capture would not meet, so readout during acquisition may return wrong
  data on slow silicon.
* The block is not signed off. What is open is listed in the repository's pending list.
