R07: ECO on the routed database, first attempts
===============================================

The sign-off misses of R06 (setup on port-0 read captures, hold, slew and capacitance) were taken
to a scripted ECO (``make eco``, ``scripts/eco.tcl``) on the routed database ``5_route`` of the main
run. It reads both corners' extracted parasitics (max RC at ss, min RC at ff, from the hand-off
view extraction), the function-mode constraints with ``scan_en`` held as sign-off holds it, and
runs ``repair_design``, setup repair and hold repair. New and resized cells are legalized with every
other cell locked. The result goes to a flow variant of its own (``eco``), whose fill, final report
and GDS are the flow's own steps.

The first session read the constraints before the parasitics. Its port budgets then counted from
a mean clock arrival without wires, and it saw -1.274 ns of setup on ``scan_en`` and -0.45 ns of
hold on ``ro_data``, which sign-off does not see. Reading the parasitics first, and again after the
constraints' loads, gave the sign-off's figures (-0.265 and -0.036 ns).

Repair found 295 slew and 83 capacitance violations (71 buffers, 223 cells resized), one setup
endpoint (one cell resized, +0.051 ns) and 29 hold endpoints (29 buffers).

Routing only the nets of changed cells, and of cells within 5 um of them, failed twice::

    [ERROR DRT-1231] Pin search_fetch/result_entry\[25\].entry\[17\]$_DFF_PN0_/RESET_B does not have access point
    [INFO DRT-0199]   Number of violations = 10602.   (64th iteration, after a retry)

so the ECO now routes every signal net again from a fresh global route (no overflow, 22 minutes of
detailed routing, 0 violations).

The whole sign-off run on that database (stopped before DRC and LVS) closed the slack check, 42 of
42 items, but showed a fault of the script: the taps, locked by the flow, had been released with
the ECO's own cells, and the antenna repair's legalization moved them, leaving 955 cells more than
15 um from a tap. Electrical misses fell from 3,577 to 995 pins at ss; the worst were antenna diodes
that the fresh route's repair placed on weak nets (5.6 ns) and repeaters that ``repair_design``
sized before the nets were routed again. One antenna net stayed over its ratio at an SRAM pin
(``bank5/macro/addr1[3]``, 18,812 against 17,902). The own checks on that database: scan shift,
four-state reset, fixed latencies, Gray buses and utilization (49.8%) passed; the SRAM pin slew
(2.9 ns at ``display0/macro/addr1[1]``) and the core tree missed.

The ECO now releases only the cells it locked, and repairs slew and capacitance with a 20% margin.
R08 is its second run.
