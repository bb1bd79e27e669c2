Runs
====

Every run that decided something, with its record. Timing is setup at ss_100C_1v60 and hold at
ff_n40C_1v95. A dash means that the run did not reach the stage that gives the figure.

===  ========================  ========  ======  =========  ========  ====  ===================  ======
run  stage reached             WNS (ns)  TNS     hold (ns)  overflow  DRC   std-cell area (um2)  cells
===  ========================  ========  ======  =========  ========  ====  ===================  ======
R01  synthesis, L = 12         \-        \-      \-         \-        \-    \-                   50,340
R01  synthesis, L = 8          \-        \-      \-         \-        \-    435,283              46,871
R02  detailed placement        +0.40     0       +0.02      \-        \-    435,283 (synthesis)  46,871
R03  clock tree, global route  -0.508    -248.7  +0.077     ~2,440    \-    672,384              52,221
R04  global route trials       \-        \-      \-         0 to 273  \-    \-                   \-
R05  clock tree trials         \-        \-      \-         \-        \-    \-                   \-
R06  GDS, whole sign-off       -0.267    -1.303  -0.037     0         0     650,017              69,590
R07  ECO, first attempts       met       0       met        0         0     \-                   \-
R08  ECO, whole sign-off       +0.111    0       +0.040     0         0     664,795              74,670
R09  clock tree trials         \-        \-      \-         \-        \-    \-                   \-
R10  tree stage (stopped)      +0.239    \-      +0.069     \-        \-    \-                   \-
R11  ECO, whole sign-off       -0.590    -53.52  -0.005     0         0     720,355              76,648
R12  ECO, whole sign-off       +0.092    0       +0.079     0         0     719,848              \-
R13  tree trial, route         +0.133    \-      +0.055     0         0     \-                   \-
R14  ECO, whole sign-off       +0.183    0       +0.003     0         2162  734,259              63,669
R15  ECO trial on R12          -0.355    -2.34   \-         \-        \-    \-                   \-
R16  ECO again on R14          +0.185    0       +0.0005    0         0     734,259              63,669
R17  closing run, release      +0.185    0       +0.0005    0         0     734,259              63,669
R18  ECO trial, trunk kept     \-        \-      \-         \-        \-    \-                   \-
R19  ECO trial, trunk guides   +0.225    0       \-         0         \-    \-                   \-
R20  closing run, release      +0.225    0       +0.066     0         0     734,159              63,629
===  ========================  ========  ======  =========  ========  ====  ===================  ======

* R01: first synthesis and the choice of PATTERN_LENGTH.
* R02: first placement on the designed floorplan.
* R03: scan chains, clock trees and a first global route (not converged).
* R04: macro top edges against the global router's cells; the floorplan that routes.
* R05: core clock tree trials (root buffer, clock gate drive).
* R06: first full pass to GDS and the first whole sign-off run (figures from the sign-off's own
  extraction and timing; cells and area without fill, taps and decaps).

* R07: the scripted ECO's first attempts (constraint order, incremental routing, released taps).
* R08: the ECO that closed setup, hold and antennas, and the second whole sign-off run.
* R09: core clock tree trials on R08's placement: split clock gates and the tree of our own.
* R10: first full run with the SRAM pin drivers and the core tree of our own, stopped in detailed
  routing after the clock review (figures at the tree stage).
* R11: R10's placement with the reviewed tree, to GDS, the ECO and the third whole sign-off run
  (hold -0.047 ns at tt as well); R10 and R11 share ``r10_r11_full_pass.rst``.
* R12: the closing run, ``make signoff`` from a clean checkout: setup and hold met in both modes at
  every corner; clock-pin slew, slew and capacitance, and core insertion open.
* R13: tree trial on R12's placement, the leaf buffer move, routed without an ECO (figures at
  global route; clock-pin slew at tt after routing 143.5 ps). R12 and R13 share ``r12_r13.rst``.
* R14: the closing run, ``make signoff`` from a clean checkout with the reworked ECO: setup, hold,
  slew, capacitance and clock-pin slew met; routing failed on the patches that the ECO's closing
  extraction dropped; core insertion and skew open. R15: a trial of the reworked ECO on R12's
  routed database (setup and hold from the ECO's own max-RC extraction, read into every corner).
  R14 and R15 share ``r14_r15.rst``.
* R16: R14's ECO run again on its routed database with the closing extraction after ``write_db``:
  SIGNOFF PASS, and the release bars pass. The core skew miss traced to the ECO's re-route of a
  trunk net.
* R17: the closing run of release 1.0, ``make signoff`` from a clean checkout at ``3ad9ccb``:
  SIGNOFF PASS, release bars pass; the own clock-tree check fails on core insertion and skew.
* R18: trial of keeping the ``core_clk`` root and trunk wires through the ECO; its detailed route
  stopped on DRT-1231. R16, R17 and R18 share ``r16_r17.rst``.
* R19: trial of holding the ``core_clk`` root and trunk guides to met3 and met4 before each of the
  ECO's detailed routes, on R17's database (setup from the ECO's own max-RC extraction): core skew
  0.609 ns at ss.
* R20: the closing run of release 1.1, ``make signoff`` from a clean checkout at ``bba6940`` over
  R17's build folder (the ECO and everything after it run again): SIGNOFF PASS, release bars pass;
  the own clock-tree check fails on core insertion alone. R19 and R20 share ``r19_r20.rst``.
* R21 to R23, R25 to R27 and R29: trials of a shallower ``core_clk`` tree at the tree stage
  (R21, R23 and R26 also after global route): the trunk regrouped by direction, ``buf_4`` port
  buffers, the feeds taking over the tree builder's root buffers; smaller taps, a centre bank moved
  east, the pin moved with it, and leaf buffers for gate copies were weighed and dropped.
* R24: ``make signoff`` at ``c431a4f``, stopped in its tree stage when R26 showed the next change.
* R28: the closing run of release 1.2, ``make signoff`` from a clean checkout at ``8d57e6e`` with an
  empty build folder: SIGNOFF PASS, release bars pass; the own clock-tree check fails on core
  insertion alone (3.976 ns). R21 to R29 share ``r21_r28.rst``.
* R30: trials of the trigger holdoff ECO (release 1.3) on R28's database: the edit stage, the
  incremental route, DRT-1231 retries, start points of the new cells and the antenna repair.
* R31: the trigger holdoff ECO and its sign-off from a clean checkout at ``db6fb1e`` over R28's
  build folder: SIGNOFF FAIL. Equivalence, the frozen layout, the bench and gate-level simulation
  pass, but the incremental global route marked no net, so 1,655 new nets were left unrouted and
  the old ones were routed along stale guides across the display banks. Release 1.3 is not made.
  R30 and R31 share ``r30_r31.rst``.
* R32: trials of the holdoff ECO's placement and route on R31's build folder: the new cells placed
  by the global placer, a global route of every net, free sites beside the new cells, and kept nets
  freed at the overflow (dropped). Trial b routes with no violation after 17 passes; its partial
  sign-off showed the repair's missing parasitics.
* R33: the trigger holdoff ECO and its sign-off from a clean checkout at ``ac1c431`` over R31's
  build folder (a first attempt at ``ec50976`` was stopped in its antenna stage). R32 and R33 share
  ``r32_r33.rst``.
* R35: trials of the holdoff ECO with cut cones on R33's build folder: cuts on simulation
  signatures (R35, R35b, R35c), the new cells at the mean of their neighbours, free sites and the
  global placer's spread, four clock buffers of the new flops' own. R35b routes clean after 33
  passes; its partial sign-off fails ``equiv`` on six wrong cuts and setup on detoured nets.
* R36: the closing attempt from a clean checkout at ``8e5c945``, stopped in its detailed route once
  R35b had shown both faults; it had repeated R35b exactly. R35 to R37 share ``r35_r36.rst``.
* R37: trial of structural cuts (833 copied gates, ``equiv`` passing) and the global placer's
  spread from the mean starts: routed clean in 8 passes; slack, slew, one antenna net and the goal
  on nets routed again (3,015 against 3,000) miss.
* R38: trial of a repair on the extracted parasitics after R37's route: slew and setup halved and
  the antenna mended, but two opens at a resized cell, one clock group over the slew limit and 3,108
  nets routed again.
* R39: probes that traced R38's faults, and trials of the edit stage's repair on the global router's
  estimate, the held clock network and the rerouting of every net whose pins changed (R39), then of
  the repair after the route on the kit's extraction rules (R39b): in R39 ``routing``,
  ``parasitics``, ``clocks``, ``antenna``, ``equiv`` and ``frozen`` pass; setup -0.088 ns, 5 pins
  over slew and 3,159 nets routed again miss; in R39b all of the partial sign-off but the goal on
  nets routed again (3,180) passes.
* R40: the closing run of release 1.3, ``make holdoff-signoff SIGNOFF_FLAGS=--record
  NUM_CORES=12`` from a clean checkout at ``286b82b`` over release 1.2's build folder: SIGNOFF OPEN
  (29 checks pass; ``goals`` open on nets routed again, 3,180 against 3,000), from a second
  sign-off run on the same database after the first erred on ``routing`` when memory ran out
  beside a ``--release`` run; own checks pass but the clock tree (core insertion 4.035 ns, core
  skew 0.701 ns against 0.70). R39 and R40 share ``r39_r40.rst``.
* R41: probes that built the held route (the kept nets held as special wires in scratch sessions
  from DEF, released where the router's violations name them, a finishing route on the live
  database where the rounds stall), and the closing attempt of release 1.3 in seven attempts over
  commits ``b0753ec`` to ``4e62f44``, its routing stage kept from attempt 2; own count of nets routed again 2,719 after the antenna stage;
  no sign-off figure, since the build folder was lost with the machine while its sign-off ran.
  ``r41.rst``.
* R42: closing run of release 1.3, ``make holdoff-signoff SIGNOFF_FLAGS=--record NUM_CORES=12``
  from a clean clone of ``00c9c4e`` with an empty build folder: the held route repeated R41's
  rounds; sign-off fails ``slack`` (setup -3.121 ns at ss to ``segment_ctrl/trig_armed``) and
  ``electrical`` (``holdoff_gate180/Y`` 188.4 fF), since the antenna stage's free route took
  ``holdoff_net215`` from 108 um to 863 um after its diode (review row H21); its last checks and
  the own checks were not read before the session closed. ``r42.rst``.
* R43: closing run of ``3dd610e`` (a second repair stage and a second antenna stage after the
  first antenna stage, review row H21), ``make holdoff-signoff SIGNOFF_FLAGS=--record
  NUM_CORES=12`` in a clean checkout over R42's build folder (R42's stages up to its first repair
  stage reused): SIGNOFF OPEN, 29 checks pass with setup +0.294 ns at ss and no pin over slew or
  capacitance; ``goals`` open on nets routed again (3,037 against 3,000); own checks pass but the
  listed ``core_clk`` insertion (3.976 ns), with the core skew met (0.641 ns). ``r43.rst``.
* R44: ``36eb011`` (the held route in the antenna stages) over R43's build folder; stopped by hand
  in the first antenna stage's second round, after its first round released 366 held nets beside
  the new diodes and changed 73 nets that had kept release 1.2's wires (own count by wire length),
  more than R43's whole free first antenna stage (some 60). ``r43.rst``.

* R45: the closing run of release 1.3 laid out afresh (the trigger holdoff and the reopen, gap and
  port-0 rules in the RTL, review rows P1 to P3): ``make eco NUM_CORES=12`` in a clean clone of
  ``bf72836`` with an empty build folder, then ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=12``
  at ``1d7f52c``: SIGNOFF FAIL on ``electrical`` (``wire18763/X`` 81.73 fF against 81.49 fF at ss)
  and ``clocks`` (clock-pin slew 155.8 ps at tt on 10 pins); own checks pass but the clock tree
  (listed ``core_clk`` insertion 3.902 ns, and the same clock-pin slew). ``r45.rst``.
* R46: the closing run of release 1.3: the touch-up stage (``make eco`` at ``70cbf78``) on R45's
  repaired database in R45's build folder resized two drivers (``wire18763`` to ``buf_2``) and
  split four clock gate copies (``compare_gate/cell_25`` among them), in three attempts, two of them
  stopped on reset pins without an access point; then ``make signoff SIGNOFF_FLAGS=--record
  NUM_CORES=12``: SIGNOFF PASS (29 checks), setup +0.271 ns at ss, hold +0.095 ns at ff, clock-pin
  slew 131.5 ps at tt, no pin over capacitance; ``signoff run --release -j 12`` on the same database: SIGNOFF PASS (30 checks); own checks pass but the
  listed ``core_clk`` insertion (3.902 ns). ``r46.rst``.
* R47: the RTL after release 1.3 (reopen match by memory range and the registered size code,
  review rows P4 and P5) laid out afresh, ``make eco NUM_CORES=12`` in a clean clone of
  ``815c5a5`` with an empty build folder, then ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=12``
  at ``764db0b``: routed clean, touch-up with nothing to change, setup +0.065 ns at ss and hold
  +0.073 ns at ff, SIGNOFF PASS (28 checks); own checks fail on the clock tree, ``core_clk``
  insertion 4.174 ns and core skew 0.764 ns at ss. ``r47.rst``.
* R48: the closing run of release 1.4, R47's layout with the touch-up's clock trim: ``make eco
  NUM_CORES=12`` in a clean clone of ``b4a57ba`` with an empty build folder (every stage up to the
  repaired database as in R47; the trim took out 55 padding cells, and hold was repaired to
  +0.101 ns), then ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=12`` at ``831f7ea``: SIGNOFF
  PASS (29 checks), setup +0.065 ns at ss, hold +0.102 ns at ff; own checks pass but the listed
  ``core_clk`` insertion (3.902 ns at ss), with the core skew met (0.655 ns); ``signoff run
  --release -j 12`` at ``16c526a`` on the same database: SIGNOFF PASS (30 checks). A trial that
  also split the late gate copy came out at 4.072 and 0.816 ns. ``r48.rst``.
* R49: release 1.4's layout again from a clean checkout, ``make eco NUM_CORES=12`` at ``6710203``
  with an empty build folder (every stage as in R48), then ``make signoff NUM_CORES=12`` at
  ``199ec33``, the own checks' verdict: SIGNOFF PASS (30 checks, ``record``'s 18 figures equal to
  R48's), OWN CHECKS OPEN (20 passed, ``clock-tree`` open on the listed ``core_clk`` insertion,
  3.902 ns at ss), exit status 0. ``r49.rst``.

The RTL freeze is recorded in ``rtl_freeze.rst``.
