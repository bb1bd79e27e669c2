R42: the closing run of release 1.3 with the held route
=======================================================

Run R41 (record *R41*) built the held route (specification, trigger holdoff ECO, method) and
closed release 1.3 over seven attempts from five commits, and lost its build folder with its
machine while its sign-off ran. R42 is one run of the whole flow from one clean checkout.

The run
-------

``make holdoff-signoff SIGNOFF_FLAGS=--record NUM_CORES=12`` from a clean clone of ``00c9c4e``,
with an empty build folder under ``/var/cache`` (started 20:01:57): release 1.2's flow from
synthesis, its ECO and views, then every stage of the ``holdoff`` variant, its sign-off run beside
its views and own checks, and the two ``-bad`` checks of the ECO. No stage was reused from an
earlier run, no file's build time was changed, and nothing was stopped by hand.

Times (from the logs' modification times): release 1.2's detailed route ended at 21:25, its ECO's
fill at 22:52 and its views at about 23:41; the patched synthesis at 23:42, the edit stage at
23:54, the routing stage at about 01:05, the repair stage at about 01:28, the antenna stage
at about 01:44 and the GDS at about 01:48, when the sign-off run began.

Release 1.2's stages
--------------------

The edit stage of the ECO repeated R40's and R41's figures: 32 new registers and 17 changed, 415
cells of the old cones removed, 934 cells added, 9 resized and none moved, 1,651 nets to route
again. It starts from release 1.2's database as this run built it, so those figures also show that
release 1.2's flow gave the same figures here as before where the edit reads them; whether the
databases are identical was not compared. Release 1.2's ECO took from about 21:35 to 22:52 (R28: 53
minutes) and its views until about 23:41; the cause of the longer times was not looked into.

The held route
--------------

Routing stage: three pins without an access point known from earlier runs had their nets routed
again (1,659 nets without wires before the route, 1,654 to route), as in R41. The rounds left
1,565, 708, 553, 441 and 412 violations (passes 8, 8, 8, 8 and 12) and released 456, 257, 109, 42
and 15 held nets: the same counts as R41's attempt 2. Round 5 kept nine tenths of round 4's, so
the rounds ended; 2,523 nets' wires were copied into the live database (879 of them released from
the held nets), and the finishing route on the live database routed out the 412 and changed the
wires of 145 more nets (R41's attempt 2: 160, when the 15 nets that the last round released were
routed again from the start).

Repair stage: 11 buffers added, 5 cells resized (4 widened ones given their old size back), 6
cells of the patch moved, 47 nets to route again, as in R41; the held route's rounds left 44 and
57 violations and released 24 and 27 held nets (R41's attempts 4 and 5: 32 and 53), 71 nets' wires were
copied (51 of them released), and the finishing route routed out the 57 and changed the wires of 25 more nets (R41's attempt 4:
222 besides the 97 copied, when the last round's released nets were routed again from the start).

Antenna stage (the free route on the live database): 39, 7 and 1 gate pins over the rule in its
three rounds (R41's attempt 7: 38, 4 and 0), 47 diodes added.

Sign-off
--------

The sign-off run (``signoff/shelf_acq_holdoff.toml --record -j 12``, beside the views and own
checks) was still running when this record was written, 22 minutes in; the checks that had ended:

* pass: ``lock``, ``design``, ``size``, ``bench``, ``coverage``, ``structure``, ``mutants`` (three
  survivors noted, as in R40), ``placement``, ``equiv`` (with the patched netlist), ``antenna``,
  ``grid``, ``frozen`` (354 removed cells and 36 clock-tree changes allowed by its exceptions),
  ``crossings``, ``gatesim``, ``power``, ``macros``, ``parasitics``, ``corners``, ``rtl``, ``ir``;
* fail: ``slack``: setup -3.121 ns at ss in the func mode, ``reg_block/bus_address[5]`` to
  ``segment_ctrl/trig_armed``, 17 of 24,583 endpoints, 46.45 ns in all; the other 41 items pass;
* fail: ``electrical``: ``holdoff_gate180/Y`` at 188.4 fF against 50.36 fF at ss (171 fF at tt,
  151.4 fF at ff), and its slew with it (5.332 ns at ss) on three pins, in both modes at every
  corner.

The run therefore ends in SIGNOFF FAIL whatever its last checks (``routing``, ``drc``, ``lvs``,
``clocks``, ``goals``) give, and release 1.3 is not signed off by R42. Its figure for nets routed
again was not read before the session closed.

The cause, traced on the run's databases: ``holdoff_net215`` joins ``holdoff_gate180/Y`` (a
``nor2_1``) to ``holdoff_gate179/D``, 71 um apart. Its wires were 108.5 um long in the repair
stage's held route (its DEF files; the net was released in that route's first round and put back
on its old wires in the second) and 108.0 um in the repair stage's database (``5_3_repair.odb``),
and 862.8 um in the final database's DEF (``6_final.def``), where it has a third pin: it gained an
antenna diode, lost its wires, and the antenna stage's free route detoured it. Nothing times the
design after the antenna stage, so the detour reached sign-off. Two remedies follow from this and
were not tried: route the antenna stage's nets by the held route too (attempt 6 of R41 found it
naming 202 held nets), or run a slew, capacitance and timing check, with a repair that routes
only the nets that it changes, after the antenna stage (review row H21).

The own checks ran beside it; their figures were not read before the session closed.
