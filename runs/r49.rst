R49: make signoff from a clean checkout, with the own checks' verdict
=====================================================================

R49 repeats release 1.4's layout from a clean checkout with an empty build folder and runs
``make signoff`` over it at ``199ec33``, whose change reaches only the own checks' running and
verdict (each check into a log of its own, ``scripts/own_checks.py``, ``signoff/own_misses``,
``make own-checks-bad``) and no flow input.

The run
-------

``make eco NUM_CORES=12`` in a clean clone of ``6710203`` with an empty build folder under
``/var/cache``, from 14:31 to 18:18 (3 h 47 min; R48 took 2 h 14 min on the same command, and CI's
own run shared the machine from 14:36 to 14:54). Every stage came out as in R48: setup +0.415 and
hold +0.049 ns after the clock tree, +0.182 and -0.018 ns after global route, 0 violations and 0
antenna nets after detailed routing, the ECO's closing +0.068 ns of setup, the same touch-up
findings (a delay buffer stage of 0.215 ns, the same taps and leaves), hold after the edits
-0.036 ns on 102 endpoints and +0.101 ns after 29 hold buffers (101 cells added or resized).

``make signoff NUM_CORES=12`` in a clean clone of ``199ec33`` over that build folder, from 18:18:
make reused every flow and ECO stage and merged the base GDS again, made the views and ran the own
checks beside the sign-off run. The sign-off run's verdict:

    SIGNOFF PASS shelf_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` compared the run's 18 figures with ``runs/signoff.csv`` (R48's) and passed: setup
+0.065354 ns at ss, hold +0.10168 ns at ff, 47,652 cells, 133.03 mW, 4.2311e6 um of wire.

Own checks
----------

The own checks' figures are R48's: ``core_clk`` 3.902 ns of insertion and 0.655 ns of skew at ss
(2.185 and 0.348 ns at tt, 1.415 and 0.206 ns at ff), the lanes at most 2.211 and 0.251 ns at ss,
the Gray buses at most 1.162 and 0.787 ns at ss, the SRAM input slew 0.119 ns at ss and 0.052 ns at
ff, utilization 50.77%. The verdict:

    own check clock-tree: OPEN (/work/r50/build/flow/own_checks/clock-tree.log)
      listed miss (pending row clock_tree_figures): FAIL core_clk insertion: 3.902 ns at slow, limit 3.50
    OWN CHECKS OPEN: 20 passed, 1 open on listed misses (clock-tree), 0 failed

Every other own check and every ``-bad`` twin exited 0, ``own-checks-bad`` among them. The sign-off
run, the views and the own checks ended at 19:20 (62 minutes), and ``make signoff`` ended with
those two verdicts and exit status 0.

What failed or was not run
--------------------------

* The ``core_clk`` insertion still misses the specification's 3.5 ns at ss (3.902 ns), the listed
  miss; the own checks' verdict keeps it open and prints it with its figure.
* The flow ran at ``6710203`` and ``make signoff`` at ``199ec33`` over its build folder, not in one
  piece at one commit; ``199ec33`` changes no flow input.
* ``signoff run --release`` was not run again; the sign-off run's ``record`` check compared the
  same 18 figures.
