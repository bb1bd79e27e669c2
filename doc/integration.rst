Shelf-ACQ integration notes
===========================

Shelf-ACQ is handed to the chip team as a hard macro, one for each of the scope's four analog
channels. These notes give what the top level needs: the pins, the clocks and resets, the port
budgets in both modes, scan, power, the views and how far the timing model can be trusted, and what
is not signed off. Figures name the run that gave them.

Pins
----

The outline is 2993.46 x 2306.35 um. Signal pins are on met2 (north and south) and met3 (west and
east).

=====  ==================================================================  ===========================
edge   ports                                                               placement
=====  ==================================================================  ===========================
west   ``lane{k}_data[31:0]``, ``lane{k}_frame``, ``lane_clk{k}``,          lane 0 in the northern
       ``lane_rst_n{k}``                                                   quarter, lane 3 southern
north  ``trig_in``, ``trig_pos[3:0]``, ``trig_armed``, ``trig_seg_done``    55 to 75% of the width,
                                                                           over ``segment_ctrl``
east   ``ro_*``, ``reg_*``                                                 whole edge
south  ``core_clk``, ``core_rst_n``                                        the middle 80 um
south  ``scan_en``, ``scan_mode``, ``scan_in[11:0]``, ``scan_out[11:0]``    10 to 40% of the width
=====  ==================================================================  ===========================

The lane PHYs must adjoin the west edge, since a lane's inputs have 7.8 ns from the pin to the
input register after the 4.6 ns of input delay and the uncertainty.

Clocks and resets
-----------------

* ``core_clk`` comes from the chip's sample-clock divider at 12.8 ns (78.125 MHz). Each
  ``lane_clk{k}`` is the PHY's recovered clock for lane k at the same period but with an arbitrary,
  drifting phase. The block treats all five as asynchronous to each other, so no clock relation
  needs to be kept at the top. Every crossing inside the block is bounded and synchronized.
* The core tree inside the block takes 3.66 to 4.27 ns at ss from the pin to the registers and
  SRAM clock pins, 3.95 ns on average, and 1.33 to 1.54 ns at ff (closing run R20); the lane trees
  about 2.0 to 2.2 ns at ss. The port budgets below count from the mean arrival, so the top must
  allow for that insertion when it times the block's ports against its own clock.
* Every reset is asynchronous and active low, and is released inside the block through a two-flop
  synchronizer in its own domain. Each must be held low for at least 8 cycles of every clock that
  it touches (102.4 ns at 12.8 ns). ``core_rst_n`` clears the core, its segment table and
  configuration, and the readers. ``lane_rst_n{k}`` clears lane k's buffer and makes the block
  realign. After the last lane reset is released, the block is aligned and storing again within
  308 cycles, provided that the lanes carry markers within the allowed skew (interface document,
  lane reset and realignment time). A lane clock may stop while its reset is held. The release must
  come at least 8 cycles after the clock restarts.
* ``scan_mode`` holds every internal reset inactive.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's own registers, per corner.

======================================  ============  =========  =========  ======================
ports                                   mode          input      output     clock
======================================  ============  =========  =========  ======================
``lane{k}_data``, ``lane{k}_frame``     functional    4.6 ns                ``lane_clk{k}``
``trig_*``                              functional    8.3 ns     8.3 ns     ``core_clk``
``ro_*``, ``reg_*``                     functional    5.1 ns     5.1 ns     ``core_clk``
``scan_in``, ``scan_out``               functional    5.1 ns     5.1 ns     lane or core clock
every port, ``scan_en`` included        shift         20 ns      20 ns      every clock, 50 ns
======================================  ============  =========  =========  ======================

The trigger block depends on the two fixed latencies of the specification: a trigger in cycle t
marks the word on the deskew output in cycle t, and a word on the deskew output in cycle t is
stored at the edge that ends cycle t+3.

Scan
----

Twelve chains, one for each clock domain group, run from ``scan_in[k]`` to ``scan_out[k]``. Chains
0 to 3 hold lane k's 587 flops and are clocked by ``lane_clk{k}``; chains 4 to 11 hold 992 to 1,021
core flops each (closing runs R17 and R20, which share the flow's stages). No chain crosses a domain, so there is no lockup latch. ``scan_en``
shifts every chain and opens every clock gate through its test pin. It is timed in the shift mode
as a port with 20 ns of input delay against the 50 ns shift clock. ``scan_mode`` holds every
internal reset inactive. In functional use both must be 0.

Power
-----

* The met5 stripes are the block's supply pins (``VDD`` and ``VSS``), 84 of each. The chip grid must
  feed them at their west and east ends, as the block's IR-drop analysis assumes.
* The SRAM macros are assumed to draw 5 mW each (512x32) and 3 mW each (256x32).
* IR drop and power are given for the closing run in the README's table.

SRAM timing
-----------

The SRAM macros have a typical timing view only. The block's timing derates it by 10% at every
corner, and every figure through the macros is an estimate. Each SRAM input has its own buffer
beside the pin and is held to 0.25 ns of slew. Search reads on port 1 use a two-cycle capture with
a wide margin. Readout reads on port 0 use a half-cycle capture on the falling edge, whose margin
rests on the typical view. The kit's only hot view of this compiler gives 5.9 to 7.8 ns of access,
which this capture would not meet, so readout during acquisition may return wrong data on slow
silicon.

Hand-off views
--------------

The block is handed over as a hard macro. ``make views`` writes its views from the ECO variant's
final database into ``build/flow/views``, and ``make views-check model-check`` reads them back.
Every timing view comes from an openroad session of its own for one mode and one corner, so no view
mixes the corners' delays.

==================================  ==============================================================
file                                contents
==================================  ==============================================================
``shelf_acq.gds``                   layout with fill, the SRAM macros' layout merged
``shelf_acq.lef``                   abstract: outline, pins, obstructions, supply pins
``shelf_acq.v``                     netlist without supply pins and without physical-only cells
``shelf_acq_pg.v``                  netlist with ``VDD`` and ``VSS``, taps and decaps kept
``shelf_acq_CORNER.spef``           parasitics, one file for each corner
``shelf_acq_MODE.sdc``              constraints of ``func`` and ``shift``, written at ss
``shelf_acq_MODE_CORNER.lib``       timing model, one file for each mode and corner
==================================  ==============================================================

The corners are ss_100C_1v60 (extracted with the max RC rules), tt_025C_1v80 (nominal rules) and
ff_n40C_1v95 (min rules). The SRAM macros have a typical timing view only, which is used at every
corner with a 10% derate in the block's own timing.

Abstract
~~~~~~~~

The outline is 2993.46 x 2306.35 um. Signal pins sit on the edges that the floorplan plans for
them.

=====  =====  ======  ==========================================================================
edge   layer  pins    ports
=====  =====  ======  ==========================================================================
west   met3   140     ``lane{k}_data``, ``lane{k}_frame``, ``lane_clk{k}``, ``lane_rst_n{k}``
north  met2   7       ``trig_in``, ``trig_pos``, ``trig_armed``, ``trig_seg_done``
east   met3   206     ``ro_*``, ``reg_*``
south  met2   28      ``core_clk``, ``core_rst_n``, ``scan_*``
=====  =====  ======  ==========================================================================

met1 to met4 (and li1) are obstructed over the whole outline. met5 carries only the supply
stripes, which are the ``VDD`` (power) and ``VSS`` (ground) pins: 84 horizontal stripes of each
net, 3.2 um wide on a 27.2 um pitch. The stripes start 8.28 um inside the west edge and end 8.06 um
inside the east edge, so the chip's met5 must reach that far into the outline to meet them at both
ends, which is where the block's IR-drop analysis feeds them. met5 is otherwise free.

Timing models
~~~~~~~~~~~~~

Each model has setup and hold values from every input to the clock that captures it, a
clock-to-output table for every output (against load), the input pin capacitances and the clock
insertion at each clock pin (``min_clock_tree_path``, ``max_clock_tree_path``). ``VDD`` and ``VSS``
are power and ground pins with a voltage map.

The models follow the block's constraints of the mode with three differences, which the
integrator must keep in mind:

* The inputs' driving cell is left out, so no arc contains the ``buf_4`` that the block's SDC
  assumes. The chip's own driver is timed at the top against the pin capacitance. Note that
  ``trig_in`` (0.171 pF) and ``scan_en`` (0.167 pF) are heavy. The model's values assume a sharp
  edge at the pin, so a slow chip driver on these two costs more than the model shows.
* The model carries no derate. The tool writes it with the SDC's derates set aside, and a derate
  at the top then scales only the clock-to-output arcs, never the setup and hold values.
* The resets are bounded inside the block by a maximum delay to their synchronizers. The model
  turns that bound into setup arcs against the clocks, which do not mean the same thing. The resets
  are asynchronous and are held as the section on clocks and resets says.

The block's port budgets count from the mean clock arrival at its registers. At the top, the same
budget is an input delay larger by the block's mean arrival, and an output delay smaller by it, both
against the clock at the block's pin. The table gives run R08's arrivals; the closing run's
mean arrivals at ss are in the report *Clock tree and Gray bus figures*.

==========  ============  ============  ============  =====================================
clock       mean ss (ns)  mean tt (ns)  mean ff (ns)  model insertion ss, min to max (ns)
==========  ============  ============  ============  =====================================
core_clk    5.372         2.998         1.961         4.001 to 6.455
lane_clk0   1.885         1.033         0.689         1.492 to 1.659
lane_clk1   1.823         1.001         0.665         1.480 to 1.704
lane_clk2   2.008         1.099         0.729         1.495 to 1.727
lane_clk3   1.826         1.001         0.667         1.429 to 1.676
==========  ============  ============  ============  =====================================

The mean is taken with the SDC's ``buf_4`` driving the clock pin, the model's insertion with a
sharp edge at the pin, so a lane clock's mean lies about 0.2 ns above the model's range at ss.

Model check
~~~~~~~~~~~

``make model-check`` reads the abstract and each corner's model into an empty top,
``shelf_acq_top``, whose ports are the block's pins. It applies the clocks, case analysis, driving
cells, loads, derates and port budgets of the mode's SDC, with every budget moved by the mean
arrival above, and the port-to-port exceptions (``scan_en`` has hold exceptions between clocks).
It then takes the worst setup and hold slack of each port group and compares it with the block's
own timing of the same paths, which the model's own session writes from the full netlist and the
corner's SPEF. Both sides are timed once with the SDC's 5% derates and once without any derate.
The check fails when the abstract and the model disagree on a pin or a direction, when a supply is
not a power or ground pin of the model, or when a group is timed on one side only.

The tables of a run, for both modes at ss, tt and ff, go into the report *Model check
figures*, which ``make model-report`` writes from the check's own tables. The summary and the tables
below are from run R08 (commit ``a480b56``), where the block's side agreed with that run's sign-off:
a mean ``core_clk`` arrival of 5.372 ns at ss (sign-off 5.375 ns), and 0.040 ns of hold slack on
``ro_data`` at ff, equal to the sign-off's worst hold slack (0.0397 ns). They show how the model
departs from the block; the report holds the closing run R20's own figures.

The differences are model less block, so a positive figure means that the model is optimistic.
In the functional mode of run R08 the differences range over the port groups as follows:

======  ================  ===============  ===============  ================  ===============
corner  derates           input setup      input hold       output setup      output hold
======  ================  ===============  ===============  ================  ===============
ss      5%, as signed     +0.14 to +0.75   +0.23 to +0.62   -0.28 to -0.27    -0.20 to -0.15
ss      none              -0.12 to 0.00    +0.01 to +0.10   -0.01 to 0.00     -0.04 to +0.08
tt      5%, as signed     +0.09 to +0.34   +0.13 to +0.35   -0.18 to -0.16    -0.11 to -0.07
tt      none              -0.06 to 0.00    0.00 to +0.05    -0.03 to -0.01    -0.02 to +0.05
ff      5%, as signed     +0.06 to +0.22   +0.08 to +0.23   -0.12 to -0.11    -0.08 to -0.04
ff      none              -0.03 to 0.00    0.00 to +0.03    -0.02 to -0.01    -0.01 to +0.03
======  ================  ===============  ===============  ================  ===============

At ss, by port group (slack in ns):

===========  =====  ========  ========  ========  ==========  ==========  ========
group        check  block     model     diff      block       model       diff
                    5%        5%        5%        no derate   no derate   no derate
===========  =====  ========  ========  ========  ==========  ==========  ========
lane0        setup  5.311     5.485     +0.174    5.581       5.497       -0.084
lane0        hold   0.449     0.697     +0.248    0.655       0.711       +0.056
lane2        setup  5.343     5.484     +0.141    5.619       5.498       -0.121
lane2        hold   0.421     0.722     +0.301    0.635       0.737       +0.102
trigger_in   setup  1.440     2.041     +0.601    2.058       2.043       -0.015
trigger_in   hold   0.836     1.455     +0.619    1.449       1.458       +0.008
trigger_out  setup  1.455     1.186     -0.269    1.582       1.581       -0.001
trigger_out  hold   1.406     1.210     -0.197    1.483       1.559       +0.076
readout_in   setup  0.338     1.092     +0.754    1.095       1.096       +0.001
readout_in   hold   0.524     1.081     +0.557    1.080       1.085       +0.005
readout_out  setup  4.293     4.016     -0.277    4.437       4.430       -0.008
readout_out  hold   0.325     0.130     -0.195    0.344       0.422       +0.078
scan_in      setup  3.791     4.338     +0.547    4.351       4.341       -0.009
scan_in      hold   0.462     0.719     +0.257    0.668       0.727       +0.059
scan_out     setup  2.605     2.325     -0.280    2.830       2.819       -0.011
scan_out     hold   1.573     1.424     -0.149    1.659       1.614       -0.044
===========  =====  ========  ========  ========  ==========  ==========  ========

Lanes 1 and 3 lie between lanes 0 and 2. The shift mode gives the same differences on these
groups.
Its ``scan_en`` group, which fans out to every scan enable, differs most: +1.27 ns for setup at ss
with derates and +0.25 ns without, the latter from the pin's sharp edge in the model.

What we take from this:

* Without derates the model reproduces the block within 0.12 ns on every group at every corner
  (``scan_en`` in shift aside), and within 0.08 ns on the core clock's groups. We attribute the
  larger lane figures to the lane clock pins' load (0.055 pF, against 0.009 pF for ``core_clk``).
  The model's insertion assumes a sharp edge at the pin, while the driver slows that edge into the
  lane tree.
* With the 5% derates the model is optimistic on every input, by up to 0.75 ns at ss, 0.35 ns at
  tt and 0.23 ns at ff (1.27 ns for ``scan_en`` in shift at ss). The block's own timing derates the
  data path and the capturing clock, and takes the budget from the reference register's late
  arrival. None of this is in the model. The top must keep that margin on the block's inputs, or
  time the block flat with ``shelf_acq.v`` and the corner's SPEF for sign-off.
* On the outputs the derated model is pessimistic by up to 0.28 ns at ss. At tt and ff the derated
  model shows ``ro_data`` hold at -0.004 ns and -0.036 ns where the block has +0.105 ns and
  +0.040 ns, so a hold miss on those ports at the top must be checked flat before it is repaired.
* Without derates the model's output hold is up to 0.08 ns optimistic, because its
  clock-to-output table holds the late delay only.

The commands, on the signed-off database (the checks write their logs and tables into
``build/flow/views_check``):

.. code-block:: sh

   make views
   make views-check model-check
   make model-check MODEL_CHECK_MODE=shift

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make views-check`` reads the GDS back with KLayout and the abstract back into OpenROAD. The GDS
must have ``shelf_acq`` as its only top cell, no cell that is referenced without a definition and
no empty cell, both SRAM macros placed (8 and 2) and drawn, and fill on met2 to met5. The flow's
fill finds no room on met1, and the database has no met1 fill either, so that layer is counted
only. The abstract must have the die's size, every signal port of the database with its direction,
its shape and its planned edge on met1 to met4, whole obstructions on met1 to met4, none on met5,
and exactly the database's met5 stripes as ``VDD`` and ``VSS``.

Every check was seen to fail once on a damaged input (``make views-check-bad``): a GDS whose
512x32 SRAM cell is empty and whose 256x32 SRAM cell is referenced without a definition, an abstract without ``trig_in``, with ``lane0_frame`` on the east edge
and with ``VDD`` on met4, and the model against that abstract. Every view target stops before its
session when its input is missing or empty (``make views-missing-input``).

What is not signed off
----------------------

Release 1.1 (closing run R20) passes the sign-off run and its release bars in both modes at ss, tt
and ff. What the sign-off does not measure and the project's own checks find open is listed in the
repository's pending list and in the README, each with its figure:

* ``core_clk`` insertion, 4.265 ns at ss against the specification's 3.5 ns. The port budgets
  above count from the mean arrival, so the top must allow for the block's real insertion.
* Hold at ff is met by +0.066 ns (``search_fetch/minmax/write_min[2]`` to ``write_min[7]``'s scan
  input). A chip-level flat timing run can read hold inside a block a few picoseconds worse than
  the block's own timing does; the margin allows for that, but the path is worth a look there.
* The SRAM timing rests on a typical-only view (above), and the readout capture on port 0 stays a
  listed risk.
