R19 and R20: the trunk guides held through the ECO, and the closing run
========================================================================

R19 is a trial of the second attempt at the ``core_clk`` skew, on R17's database. R20 is the
closing run of release 1.1: ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout at
``bba6940`` over R17's build folder, so that the stages whose inputs had not changed were kept and
the ECO and everything after it ran again.

Where the trunk leaves met3 and met4
------------------------------------

R17's record traced the skew miss to the ECO's route of ``core_clk_trunk_10_registers_0_clk``
(916 um of met1) and found that the global router does not hold the clock nets to met3 and met4.
Before changing anything, a copy of ``scripts/eco.tcl`` at ``3ad9ccb`` was run on R17's routed
database up to its detailed route (8 threads, 05:47 to 06:09), printing the guides of the root and
the 13 trunk nets after each global-route step and counting only runs longer than one routing
cell, so that pin and via patches are left out (``runs/trials/r19_eco_guide_dump.patch``):

================================  ======  ======  =======  =======
guides of root and trunk, um      met1    met2    met3     met4
================================  ======  ======  =======  =======
flow's global route (R17)         1,079   1,825   13,720   11,484
ECO, fresh global route           2,079   3,254   12,846   9,915
ECO, after repair on the routes   2,079   3,254   12,846   9,915
ECO, after the antenna repair     1,141   1,352   13,924   11,824
ECO, before detailed route        1,141   1,352   13,924   11,824
================================  ======  ======  =======  =======

The guide of ``core_clk_trunk_10_registers_0_clk`` just before the ECO's detailed route held 174 um
of met1 and 203 um of met2; in R17's signed-off database it holds one met1 run of 766 um (x 1,966 to
2,732 um at y 1,111 um). That run was laid after the first detailed route: the antenna repair that
follows it adds a diode to a net and routes the net again, globally and then in detail, and the
global router's route of the net left met3 and met4 again. Every global route of the ECO, the fresh
one and the antenna repair's, can therefore move a trunk net down, and which one it moves follows
the congestion of the moment.

The change: ``flow/clock_guides.tcl``
-------------------------------------

``hold_trunk_guides`` rewrites the guides of the root and trunk nets just before each detailed
route of the ECO, the first one and each antenna round's: every met1 run becomes a met3 run over
the same routing cells and every met2 run a met4 run (sky130hd's met1 and met3 are horizontal, met2
and met4 vertical), and at every routing cell where the old guides changed layer or reached a pin,
one via stack joins the layers that the new guides use there, from the pin's layer up. The global
router does not count the tracks that this takes on met3 and met4; it is 13 nets of one track each.

R19: the trial
--------------

The database that the run above wrote just before its detailed route, read into a copy of the
ECO's remaining steps with ``hold_trunk_guides`` before each detailed route (8 threads, 06:10 to
07:14; ``runs/trials/r19_eco_from_route.patch``). The first call lifted 1,141 um of met1 and 1,352 um of met2 runs; the detailed route
converged as R17's did (51,337 violations in the first iteration, 0 at the end; R17 51,690). The
antenna repair then needed three rounds (175, 4 and 1 diodes; R17 two rounds, 204 and 16), and its
first round had again routed a trunk net onto met1: the call before that round's detailed route
lifted 207 um of met1 and 41 um of met2. The ECO's closing max-RC report read setup +0.225 ns and
hold +0.075 ns (R17's ECO: +0.183 and -0.119 ns, the max-RC extraction being read into every corner).

Routed lengths of the root and trunk nets (``runs/trials/clock_trunk_layers.py``):

========================================  ======  ======  =======  =======  =====
routed root and trunk, um                 met1    met2    met3     met4     vias
========================================  ======  ======  =======  =======  =====
flow's route (R17, before the ECO)        966     1,510   13,046   10,843   489
ECO's route (R17, signed off)             1,757   1,318   12,554   10,631   490
ECO's route with the guides held (R19)    126     197     14,122   11,943   489
========================================  ======  ======  =======  =======  =====

``core_clk_trunk_10_registers_0_clk`` came out with 1,223 um of met3, 951 um of met4, 5 um of met2
and 2 um of met1 (``runs/trials/clock_wire_layers.py``; R17: 916 um of met1).

``make clock-tree`` at ss on the trial's database, with the ECO's own max-RC extraction (the rules
of the ss view): ``core_clk`` insertion 4.265 ns and skew **0.609 ns** (R17: 4.491 and 0.805 ns),
sinks from 3.656 to 4.265 ns; each lane clock within 2.224 and 0.205 ns. The skew target is met;
the insertion is 0.226 ns shorter and still misses 3.5 ns.

R20: the closing run
--------------------

The change went in as ``bba6940`` (``flow/clock_guides.tcl`` and its two calls in
``scripts/eco.tcl``), with ``scripts/restamp.py``, which gives every committed file whose content a
build folder has seen that build's modification time back, so that make redoes a stage when the
content of its inputs changes, not their dates. R20 is ``make signoff SIGNOFF_FLAGS=--record`` from
a clean clone at ``bba6940``, 8 threads, over a copy of R17's build folder under ``/var/cache``,
whose manifest was first written from R17's checkout at ``3ad9ccb`` (the files that R17 was built
from, with their times): 06:14:22 to 08:16:23 (2 h 02 min). Every flow stage from synthesis to the
route found nothing to do; the finish stage merged the base GDS again (18 s), and the ECO's three
starting extractions, the ECO (to 07:31), its finish and GDS (to 07:35), the sign-off run and, beside
it, the views and the own checks ran again, since ``scripts/eco.tcl`` had changed.

The ECO ran as in R19 up to its closing report: the same lifts (1,141 um of met1 and 1,352 um of
met2, then 207 and 41 um after the first antenna round, then none), the same antenna rounds (175, 4
and 1 diodes) and the same closing max-RC report, setup +0.225 ns and hold +0.075 ns. Before its
detailed route it repeated R17's ECO line for line (setup +0.113 and hold +0.060 ns at its start,
15,632 old diodes removed, 3,484 buffers on 2,324 nets, 3,101 + 359 + 43 + 1 diodes).

The sign-off run, from its log printed at the end of the recipe:

    SIGNOFF PASS shelf_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================================  ===================  ===================
figure (sign-off)                          R17                  R20
=========================================  ===================  ===================
setup, func, ss                            +0.185 ns            +0.225 ns
setup, shift, ss                           +0.506 ns            +0.479 ns
hold, ff (both modes)                      +0.0005 ns           +0.066 ns
hold, tt                                   +0.004 ns            +0.172 ns
port registers from the mean arrival       0.481 ns             0.306 ns
clock-pin slew, tt                         144.3 ps             141.6 ps
power                                      132.37 mW            132.39 mW
IR drop                                    0.21% (3.81 mV)      0.21% (3.84 mV)
router and DRC violations                  0 and 0              0 and 0
cell area, placed cells                    734,259 um2, 63,669  734,159 um2, 63,629
wire                                       4.335e6 um           4.334e6 um
mutants, control mutants                   90%, 100%            90%, 100%
=========================================  ===================  ===================

The worst setup path is R17's (``segment_ctrl/post_count[1]`` to the clock gate of
``segment_ctrl/entry[29]``). Hold at ff is now on ``search_fetch/minmax/write_min[2]`` to
``write_min[7]``'s scan input (+0.066 ns), and R17's worst hold path (``readout/display_word[12]``
to ``readout/gather_word[11]``'s scan input) reads +0.173 ns at tt. ``runs/signoff.csv`` was written
by this run; against R17's, the cell area, hold, power, setup and wire figures moved.

Own checks (R20), in the same ``make signoff``:

=====================  ==================  ==================  ==================
``core_clk``           ss                  tt                  ff
=====================  ==================  ==================  ==================
insertion (limit 3.5)  4.265 ns (miss)     2.377 ns            1.542 ns
skew (limit 0.7)       0.609 ns            0.360 ns            0.215 ns
mean arrival           3.947 ns            2.188 ns            1.437 ns
=====================  ==================  ==================  ==================

The core clock-pin slew at tt is 141.6 ps with none of 7,991 pins over (150 ps); the lane clocks stay
within 2.224 ns and 0.205 ns at ss. Gray buses at most 1.135 ns of delay and 0.858 ns of spread at
ss; SRAM pins 0.122 ns at ss and 0.053 ns at ff; utilization 50.82%; the scan shift, four-state
reset, fixed latencies, views and model checks pass, and each -bad twin refused its damaged input.
The recipe ended with status 2 on the clock-tree check alone, for the insertion. The model check
report keeps R17's two optimistic figures with the derates (+0.648 ns on ``readout_in`` setup at
ss, +0.995 ns on ``scan_enable`` setup in the shift mode); without derates the differences stay
within 0.13 ns.

The views of release 1.1 are those of this run. The clock tree and Gray bus report, the model
check report and both pictures in ``doc/`` were written from its logs and database.

``signoff run signoff/shelf_acq.toml --release -j 6 --out build/signoff-release`` in the same
checkout on the same database, after the recorded run, 08:20 to 08:48:

    SIGNOFF PASS shelf_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.1 is therefore commit ``bba6940``, tagged ``v1.1``, with the one own-check miss above
listed in ``signoff/pending`` and the README. The commits after it change only records, reports,
pictures and the pending row's text.

What is left and what was learned
---------------------------------

* The skew miss is closed: the second attempt met the target (0.609 ns at ss), and the hold margin
  at ff that the same re-route had taken came back (+0.066 ns).
* The insertion miss stays, after the three attempts of runs R05, R09 and R11; holding the trunk
  on met3 and met4 took it from 4.491 to 4.265 ns at ss.
* The flow's own global route leaves the trunk partly on met1 and met2 too (1,079 and 1,825 um of
  guide runs in R17's, 966 and 1,510 um of routed wire); it is routed again by the ECO, so the
  signed-off routes are the ECO's, but a flow without the ECO would need the same hold.
* The R20 build kept R17's stages by their inputs' content. A machine without that folder rebuilds
  everything with ``make signoff`` (R17 took 4 h 05 min); R17's flow and R20's ECO are each the
  committed scripts run as the Makefile writes them.
* Weaknesses found in this work: the antenna repair routes a trunk net again with the global
  router's layers each time that it adds a diode to it, which ``hold_trunk_guides`` corrects only
  because it runs before every detailed route; the global router's tracks on met3 and met4 do not
  count the lifted runs. ``make clock-tree`` now counts each SRAM clock pin once: 7,991 sinks where R17's report read
  8,011, and on R17's database the mean stays 3.988 ns at ss (the check run again there).
* R17's other listed weaknesses stand: the timing model's optimism with the derates (figures
  above), the lane start rule's extra 32-word lap, and the ``clkdlybuf4s15_1`` port buffers, which
  have not been investigated.
