R41: the trigger holdoff ECO routed with the kept nets held
===========================================================

Run R40 (record *R39 and R40*) passed every check of release 1.3's sign-off but ``goals``: 3,180
nets routed again against the specification's 3,000 (review row H20). R41 is the series of probes
that built the held route (specification, trigger holdoff ECO, method), and the closing run of
release 1.3 that uses it.

What the goal counts
--------------------

Sign-off's ``frozen`` check writes the start and final layouts as DEF (``start.def`` and
``final.def`` in its folder). Comparing the two files' NETS sections on R40's run, net by net: 1,260
nets are new, 674 of the start's are gone, and 1,916 kept nets' wires differ, 132 of them with
changed connections. 1,260 and 1,916 make 3,176, 4 short of the figure (3,180); gone nets are not
counted. Of the 1,916, 1,197 have the same connections and are not in the ECO's own list of nets
to route (1,654 in the routing stage): the detailed router moved them, and 746 of them lost and
gained five wire segments or more. The same comparison, between release 1.2's routed database and
a stage's result, is the own count below (new nets and kept nets whose wires differ).

Probes
------

Each probe ran on R40's edited database (``5_1_edit.odb``, the same as R41's), in sessions of its
own, on 12 threads.

a. The kept nets as special wires. Every signal net with wires made special, its wire's shapes
   copied as special wires, written as DEF and routed in a scratch session read from that DEF with
   the flow's LEFs: 1,659 nets to route and 59,325 held, 5 s to convert and 6 s to write. The soft,
   partial placement blockages are written in a form that the DEF reader refuses (DEFPARS-6543) and
   are left out. Read back, the special wires of 3,001 sampled nets equal their wires' shapes. The
   detailed router's first pass found 15,608 violations and its sixth 1,986, which named 543 held
   nets. A second route in the same session, after those nets were made regular again, stopped on
   DRT-0218 (guide not connected) for 113 of them; from a DEF with the 543 freed at the start
   (22,168 violations in the first pass, 1,262 after the sixth, 437 held nets named) a second
   route stopped on DRT-0218 for 11 of the 437 even with their pins made regular as well.
b. The global router's view. With the held wires special, the global router counted the
   resources of an empty die (met2 1,135,449 against 833,817 in R40's route) and put the nets on
   met1 and met2 (demand 10,111 and 10,564, against 441 and 238 on met3 and met4). With each held
   wire an obstruction for the global route alone (545,754 obstructions, 7 s), met2 read 870,118
   and the demand spread to met3 and met4 (3,782 and 2,759); the first pass then found 8,775
   violations, and the ninth 1,574, which named 461 held nets. A round of twelve passes without
   the obstructions had named 469.
c. Rounds in sessions of their own. Each round reads the last round's DEF, so that released nets
   get guides: the second round (8 passes) left 675 violations and named 266 held nets. With the
   released nets given their wires from before the route once the global router had given them
   guides, the second round left 737 and named 293. With their wires back before the global route,
   it gave no net a guide and the detailed router stopped on DRT-0626.
d. The router's patches. The path iterator that converts a wire leaves out its RECT opcodes: 6,398
   of them on the held nets. The converter reads each patch's offsets from the wire's own data
   words and adds it as a special wire; one net's patch read back at the box that its DEF entry
   gives.
e. The copy into the live database. ``read_def -incremental`` loaded no wires, and the wire decoder
   returns a RECT's offsets through reference arguments that neither Tcl nor Python can pass; the
   copy encodes each opcode again, reads a RECT's offsets from the wire's data words, and compares
   the copy's shapes and patches with the source's. 2,126 nets copied in 5 s, every one equal.
f. Stalled rounds. R41's first attempt (below) stalled at about 400 violations through its rounds
   5 and 6 (28 passes), which named 27 held nets in all; 390 of them named no held net, 31 named
   a supply net. Releasing the 82 held nets with a wire on a violation's layer within 0.5 um of it
   left 409 after a round of 16 passes. On the live database, with every net free and the rounds'
   wires copied in (2,550 nets), the detailed router went from 514 violations to none in 11
   passes (549 s) and changed 527 nets' wires, 118 of them beyond the copied; 2,509 nets' wires
   then differed from the edited database. This is the finishing route.

R41: the closing attempt
------------------------

R41 ran ``make holdoff-signoff SIGNOFF_FLAGS=--record NUM_CORES=12`` in clean checkouts over trial
R39b's build folder (release 1.2's stages, the patched synthesis and the cut cones reused, their
inputs unchanged). It is not one run from one checkout: the held route was changed four times while
it ran, each time in a fresh checkout of the new commit over the same folder, and the stages that a
change did not reach were kept.

==========  =========  ===========================================================================
attempt     commit     what it ran and where it stopped
==========  =========  ===========================================================================
1           b0753ec    edit stage (934 cells added, 415 removed, 9 resized, 1,651 nets to route,
                       as in R40); the routing stage's rounds: violations 1,565, 708, 553, 441,
                       412 and 404 after rounds 1 to 6, releasing 456, 257, 109, 42, 15 and 12
                       held nets; stopped by hand in round 7 (probe f). ``2e03c62`` (comments
                       only) was pulled in before any later stage
2           0f4203c    edit stage kept; routing stage: the same five rounds (879 held nets
                       released), then the finishing route on the live database from 412
                       violations to none in 14 passes, which changed 160 nets' wires beyond the
                       2,538 that the rounds had routed. This routing stage's result is the one
                       that the later attempts kept. Repair stage: 11 buffers, 5 cells resized,
                       6 moved, 47 nets to route; its rounds grew (32, 53, 97 violations);
                       stopped by hand in round 4
3           5982bbc    make started the routing stage again (the held route's script had
                       changed); stopped at once, which removed attempt 2's round files
4           bc270d9    the held route's script given a build time before the routing stage's
                       result in the build folder's manifest, so that make kept that result (the
                       new stop rule ends the routing stage's rounds after round 5 as before);
                       repair stage: rounds 32 and 53, then the finishing route, which changed
                       222 nets besides the 97 copied, 35 of them released in the last round and
                       routed again from the start; stopped by hand in the antenna stage
5           7ee8d92    as 4, and the repair stage run again: the last round's released nets keep
                       their wires; own count after it 945 new nets and 1,704 kept nets changed
                       (2,649), against 2,732 in attempt 4. Antenna stage: the held route stopped
                       on DRT-1231 at ``search_fetch/scan_overwritten$_DFF_PN0_/RESET_B``
6           b954f1e    the antenna stage's held route with the nets over its two known access
                       pins' cells kept free (55): its first round for 38 diodes named 202 held
                       nets; stopped by hand
7           4e62f44    the antenna stage back to the free route; GDS and sign-off as below
==========  =========  ===========================================================================

The routing stage's database therefore comes from attempt 2's held route. The release commit's held
route differs from it in one way that reaches that stage: the 15 nets that its round 5 released
would keep their wires for the finishing route, where attempt 2 routed them again from the start.
A rebuild from the release commit is therefore expected to differ there, and R41 is not the single
run from a clean checkout that release 1.3 needs.

Own count after each stage (new nets and kept nets whose wires differ from release 1.2's routed
database, as described above): routing stage 934 and 1,688 (2,622); repair stage 945 and 1,704
(2,649); antenna stage (attempt 7, the free route, 42 diodes in three rounds of 38, 4 and 0 pins
over the rule) 945 and 1,774 (2,719).

Sign-off
--------

Attempt 7's GDS was written and its sign-off run and own checks were running when the machine
that held the build folder was replaced. The build folder was lost with it, and no report of
attempt 7's sign-off, views or own checks was kept: R41 has no sign-off figure. The own counts
above are its only results. Release 1.3's closing run is R42, from an empty build folder.
