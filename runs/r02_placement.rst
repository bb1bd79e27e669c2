R02: first placement on the designed floorplan
==============================================

The full-size RTL at PATTERN_LENGTH 8 went through synthesis, floorplan, scan flop swap, global and
detailed placement with the committed flow, at 8 threads. Timing is at ss_100C_1v60 with ideal
clocks and placement parasitics, with the scan flops, the 161 clock gates, 5% OCV and the setup
uncertainty in.

Results
-------

====================================  ==========================================
figure                                value
====================================  ==========================================
synthesized instances                 46,871 (1_synth.odb)
standard-cell area at synthesis       435,283 um2
macro area                            2,657,733 um2
core                                  2986 x 2296 um (1.301:1), 45.1% at start
utilization after placement           48%
instances after placement             108,209, of which 55,924 taps
flops                                 10,485, all scan flops
WNS / TNS, global placement           +0.44 ns / 0
WNS / TNS, detailed placement         +0.40 ns / 0
worst hold at ff, detailed placement  +0.02 ns (ideal clocks)
early sign-off                        PARTIAL, lock, constrained, sdc, exceptions
                                      and taps passed
====================================  ==========================================

Stage times were 48 s for synthesis, 1 min 13 s for the floorplan, 6 min 43 s for global
placement, 56 s for resizing and 1 min 12 s for detailed placement.

Worst paths
-----------

* ``scan_mode`` through the lane reset status synchronizer into deskew's control and the lane read
  pointers, +0.40 ns. ``scan_mode`` is a static input left free in ``func`` so that the same SDC
  serves the flow, and it is ORed into ``lane_active``.
* The frame bit of the 33-bit read mux into deskew's alignment decision and the read pointers,
  4.8 ns of the 6.4 ns crossing bound. This path carries control, not only data.
* ``ro_ready`` into the readout queue's count, +1.6 ns. The half-cycle ``dout0`` capture, +1.7 ns,
  rests on the typical-only SRAM view and is an estimate. The search ``dout1`` capture has +15.7 ns
  with its two-cycle exception.
* Trigger input +2.65 ns and output +2.2 ns, with the registers by the north pins.

What failed on the way
----------------------

* ``scan_replace`` in ``POST_FLOORPLAN_TCL`` ran before the floorplan wrote its SDC, so every
  exception that names a cell pin matched nothing in ``2_1_floorplan.sdc`` and the flow stopped.
  The swap now runs at the start of macro placement.
* Without ``REMOVE_ABC_BUFFERS`` the floorplan's timing repair ran over 850 iterations without
  progress on the unbuffered ``scan_mode`` and reset nets of about 4,800 loads.
* Buffers that placement added had no supply connection (18,652 pins). The placement hook runs
  ``global_connect`` again, and the flow check counts 0 loose supply pins.
* Pin constraints set in the floorplan session were lost before pin placement, so they moved to a
  hook that runs just before it.

Not checked in this run: the clock trees, routing, IR drop and the Gray bus spread. The 69 PDN-0110
warnings are met4 stripe ends beside the macros that overlap met5 too little for a via.
``segment_ctrl`` was placed east of the banks north of mid-height, not at the north edge in the
west half as the plan draws it. The trigger registers still sit by their pins.
