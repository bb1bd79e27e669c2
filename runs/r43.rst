R43: the closing run of release 1.3 with a repair after the antenna stage
=========================================================================

Run R42 (record *R42*) ended in SIGNOFF FAIL on ``slack`` and ``electrical``: the antenna stage's
free route detoured ``holdoff_net215`` after giving it a diode, and nothing timed the design after
that stage (review row H21). Commit ``3dd610e`` runs the repair stage a second time after the
antenna stage, and the antenna stage a second time after that (specification, trigger holdoff
ECO, method). R43 is the closing run of that commit.

The run
-------

``make holdoff-signoff SIGNOFF_FLAGS=--record NUM_CORES=12`` in a clean checkout of ``3dd610e``
over R42's build folder (started 02:34). The checkout had been a clean clone of ``00c9c4e`` and
was fast-forwarded to ``3dd610e``, with nothing else changed in it. The Makefile's restamp gave
every file whose content R42 had built its build time back, so make reused what R42 built from the
same inputs: release 1.2's flow, ECO and views, the patched synthesis, the cones, the edit stage,
the routing stage and the first repair stage (``5_3_repair.odb``, 01:21 in R42). It ran again the
stages whose inputs had changed: the first antenna stage (its script had changed), the new second
repair and second antenna stages, the GDS, and then the sign-off run beside the views, the own
checks and the two ``-bad`` checks. It is therefore not one run from an empty build folder: R42
is, up to its repair stage, and this run's stages from there on read R42's databases. Nothing
was stopped by hand.

Times (from the logs' and databases' modification times): first antenna stage 02:35 to 02:55,
the second repair stage's extraction until 02:56 and its repair and route until 03:13, the second
antenna stage until 03:14, the GDS at 03:20, when the sign-off run began.

The stages
----------

First antenna stage: 39, 7 and 1 gate pins over the rule in its three rounds and 47 diodes, as in
R42 (the same script but for the report names and the diode numbering, on the same database).

Second repair stage, on a fresh extraction of the first antenna stage's database with the kit's
rules for each corner: before its repair it read setup at -3.115 ns at ss (sign-off's R42 figure
on the same layout: -3.121 ns), hold +0.073 ns, and the same three pins over slew and one over
capacitance that R42's sign-off found (``holdoff_gate180/Y`` 5.331 ns and 0.188 pF, the diode's and
``holdoff_gate179/D``'s pins). ``repair_design`` resized 3 cells and inserted 1 buffer on 2 nets;
``repair_timing`` then found no setup or hold violation. 1 buffer added, 3 cells resized, 2 cells
of the patch moved, 11 nets to route again. The held route's rounds left 8, 5 and 23 violations
(passes 8 each) and released 5, 5 and 14 held nets; round 3 left more than nine tenths of round
2's, so the rounds ended; 21 nets' wires were copied and the finishing route on the live database
changed the wires of 8 more nets.

Second antenna stage: no gate pin over the rule, so it routed nothing; then the filler, the scan
chains (chain 6 at 1,025 flops with the 32 new ones, the other eleven at release 1.2's lengths) and the figures: 993 cells added with the
antenna diodes, and 2,689 nets in the stages' lists of nets routed again (the nets that lost their
wires in a stage, not the sign-off's count, which compares the wires with release 1.2's).

Sign-off
--------

The sign-off run (``signoff/shelf_acq_holdoff.toml --record -j 12``, beside the views, the own
checks and the two ``-bad`` checks of the ECO) ran from 03:20 to about 04:22 and ends in SIGNOFF
OPEN: 29 checks pass, and ``goals`` is open on one item, nets routed again, at 3,037 against the
specification's 3,000 (its ``signoff/pending`` row). Its figures:

* ``slack`` passes (42 items): setup +0.294 ns at ss in the func mode (R40: +0.150 ns), worst
  path ``segment_ctrl/cfg_post[7]`` to ``segment_ctrl/entry[23].entry_gate``; +0.515 ns in the
  shift mode; hold +0.073 ns at ff (both modes);
* ``electrical`` passes (19 items): no pin over slew, capacitance or fanout at any corner in
  either mode, where R42 had ``holdoff_gate180/Y`` over both;
* ``frozen`` passes (354 removed cells and 36 clock-tree changes allowed by its exceptions), with
  946 cells added (besides the 47 antenna diodes: 993 in the antenna stage's count), 354
  removed, 12 resized and none moved, within the goals (1,800, 1,400 and 0);
* ``routing``, ``drc`` (0 violations), ``lvs``, ``antenna``, ``equiv`` (with the patched
  netlist), ``rtl``, ``clocks``, ``parasitics``, ``ir`` (0.21% drop), ``power`` (133.9 mW),
  ``gatesim``, ``bench``, ``coverage`` and ``mutants`` (the same three survivors as R40) pass;
* ``goals``: nets routed again 3,037 against 3,000, a miss of 37 (R40: 3,180).

The own checks (``make VARIANT=holdoff own-checks``, beside the sign-off) pass but the clock tree,
which misses the listed ``core_clk`` insertion: 3.976 ns at ss against 3.5 ns, release 1.2's
figure (R40: 4.035 ns). The core skew is 0.641 ns at ss against 0.70 ns and passes (R40: 0.701 ns,
a miss of 1 ps): the held route no longer moves the kept clock nets' wires. Gray buses, SRAM pins,
utilization (50.92%), scan shift (all twelve chains in both modes, chain 6 at 1,025 flops), the
four-state reset, fixed latencies (acquisition 4 cycles, trigger 3), the views and the model
checks pass; every ``-bad`` twin refused its damaged input, and so did ``holdoff-match-bad`` and
``holdoff-held-bad``.

Nets routed again
-----------------

An own count by wire length (each net's wire length in each stage's database against release
1.2's routed database; a net whose wires changed but kept their length is not seen, so the count
is lower than sign-off's) gives, after each stage: routing 2,821 (934 new nets, 354 removed, 1,533
kept nets changed), first repair 2,837, first antenna stage 2,897, second repair 2,901, second
antenna stage 2,901. The first antenna stage's free route adds the most of the late stages (60
nets), against 16 for the first repair stage's held route with 47 nets to route. The next step
was therefore the held route in the antenna stages too (run R44, below).

Release 1.3 is not signed off by R43. ``signoff run signoff/shelf_acq_holdoff.toml --release -j 12``
was run on its database afterwards (05:36 to 06:27, into a folder of its own, from the same
checkout at ``36eb011``, whose sign-off configuration is that of ``3dd610e``): 30 checks pass, the
record's 18 figures among them, and it ends in SIGNOFF FAIL on ``goals`` alone (nets routed again,
3,037), since the release bars leave no row open.

R44: the held route in the antenna stages (stopped)
----------------------------------------------------

Commit ``36eb011`` routed the nets that gain a diode by the held route in both antenna stages.
R44 ran ``make holdoff-signoff SIGNOFF_FLAGS=--record NUM_CORES=12`` in the same checkout,
fast-forwarded to that commit, over the same build folder (from 04:24), so that only the antenna
stages and what follows them ran again. The first antenna round (39 gate pins over the rule, 39
diodes, 34 nets to route, 57 nets over the cells of the two known access pins kept free) took five
held rounds (328, 166 and 91 violations after the first three; 64 after the fifth) and released
366 held nets; 446 nets' wires were copied, and the finishing route on the live database changed
62 more nets. The second antenna round (8 pins, 4 nets to route) again began at 320 violations and
released 190 held nets in its first round: the diodes sit under kept wires, which the held route
must then release. An own count by wire length on the first round's copied wires (its last round's
DEF against release 1.2's routed database) found 73 nets that had kept release 1.2's wires until
then, against some 60 for the whole first antenna stage of R43 with the free route. The held
route was therefore worse here, and R44 was stopped by hand at 05:36, in the sixth held round of
the second antenna round, before any database was written; R43's databases in the build folder
were left as they were. Commit ``aaf1e3f`` makes the free route the default again and keeps the
held route as an option (``HOLDOFF_ANTENNA_ROUTE=held``).

Where the free route's changes lie
----------------------------------

Of the 60 nets that R43's first antenna stage changed after they had kept release 1.2's wires
(own count by wire length, its database against the repair stage's), 15 have a wire within 2 um
of a new diode and 29 within 10 um, but 11 lie 40 um or more from any (up to 253 um): the nets that gain a diode
lose all their wires and are routed again from the start, some of them across the patch, and the
router moves kept wires along their new paths, not only beside the diodes.

A probe on the repair stage's database (a script of its own in a flow variant of its own, 8
threads, not part of the flow) put the same 39 diodes in but kept their nets' wires, then ran the
global route and the detailed router as the antenna stage does: the router changed no net's wires
(0 violations) and left 24 of the 39 diodes without a wire over their pins (the other 15 have a shape of their own net's old wires over the pin's box; whether they are joined was not checked). The detailed router
does not join a new pin to a net that keeps its wires, so a diode's net must lose its wires, or
the stub to the diode must be drawn by the ECO itself; neither was tried further.
