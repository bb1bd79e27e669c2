Shelf-ACQ integration notes
===========================

Shelf-ACQ is handed to the chip team as a hard macro, one for each of the scope's four analog
channels. These notes give what the top level needs: the pins, the clocks and resets, the port
budgets in both modes, the timing exceptions, scan, power, the views and how far the timing model
can be trusted, and what is not signed off. The figures of the closing run are in the report *Clock
arrivals and timing exceptions*, which ``make integration-report`` writes from that run's logs and
sign-off output, and in the report *Model check figures*.

Pins
----

Signal pins are on met2 (north and south) and met3 (west and east). The outline and the pin count
on each edge are given in the report.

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
* The report gives each clock's earliest, mean and latest arrival at its registers and SRAM clock
  pins at ss, tt and ff. The port budgets below count from the mean arrival, so the top must allow
  for that insertion when it times the block's ports against its own clock.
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

Timing exceptions
-----------------

The constraints have exceptions only where a path crosses between clocks, starts at a reset pin or
reads an SRAM's search port, besides the case analysis that sets each mode. The report lists every
exception of both modes with its line in the constraints, the endpoints that it covers, the clocks
of its paths and the reason written above it, and adds them up to the sign-off's own counts.

* Every crossing between a lane clock and ``core_clk`` is bounded by a ``set_max_delay
  -ignore_clock_latency`` and has no hold check. These are the crossings that the specification's
  section on crossings lists, each into a two-flop synchronizer or, for the read mux, held data.
* Each reset pin is bounded to its synchronizers, and has no hold check there because the release
  is synchronized.
* In the shift mode the hold check of ``scan_en`` is cut between one domain's clock and another's.
  Setup stays timed at the shift period.
* The search reads on port 1 are captured two cycles after the read edge, a multicycle path of two
  cycles with the hold check kept at the launch edge (specification, search and display). It is
  the only exception between registers of one clock. The RTL assertion ``port1_read_spacing`` in
  ``search_fetch``, which every testbench run checks, holds that no group is read in two cycles in
  a row. In the shift mode a capture from a loaded scan state need not keep that spacing, but a
  path that meets two functional cycles also meets one shift cycle.
* The case analysis holds ``scan_mode`` and ``scan_en`` at 0 in the functional mode and
  ``scan_mode`` at 1 in the shift mode. The shift paths from flop to flop within a chain are
  therefore timed in the shift mode only, so the top must keep ``scan_en`` low in functional use.

Note that the sign-off's count of excepted endpoints is summed over every use of an exception (each
lane, each launching clock, each mode), so it is not a count of distinct endpoints. Most of it is
the hold cut on ``scan_en`` in the shift mode, which leaves setup timed.

Scan
----

Twelve chains, one for each clock domain group, run from ``scan_in[k]`` to ``scan_out[k]``. Chains
0 to 3 hold lane k's flops and are clocked by ``lane_clk{k}``, and chains 4 to 11 hold the core
flops. The report gives the length of each chain. No chain crosses a domain, so there is no lockup
latch. ``scan_en``
shifts every chain and opens every clock gate through its test pin. It is timed in the shift mode
as a port with 20 ns of input delay against the 50 ns shift clock. ``scan_mode`` holds every
internal reset inactive. In functional use both must be 0.

Power
-----

* The met5 stripes are the block's supply pins (``VDD`` and ``VSS``). The chip grid must feed them
  at their west and east ends, as the block's IR-drop analysis assumes.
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

Signal pins sit on the edges that the floorplan plans for them, as the section on pins lists.
The report gives the outline, the pin count on each edge and the stripes.

met1 to met4 (and li1) are obstructed over the whole outline. met5 carries only the supply
stripes, which are the ``VDD`` (power) and ``VSS`` (ground) pins, horizontal and alternating. The
stripes start a few microns inside the west and east edges (the report gives both insets), so the
chip's met5 must reach that far into the outline to meet them at both ends, which is where the
block's IR-drop analysis feeds them. met5 is otherwise free.

Timing models
~~~~~~~~~~~~~

Each model has setup and hold values from every input to the clock that captures it, a
clock-to-output table for every output (against load), the input pin capacitances and the clock
insertion at each clock pin (``min_clock_tree_path``, ``max_clock_tree_path``). ``VDD`` and ``VSS``
are power and ground pins with a voltage map.

The top must read the model with its own derates, the SDC's 5% late and early, applied to the
model as to its own cells, and move every port budget by the block's mean arrival as below. Read
that way, the model is pessimistic or within the model check's tolerance of the block's own timing
on every port group. Each model is written in the block's own session of its mode and corner, with
the SDC's ``buf_4`` driving every input, and then corrected:

* The ``buf_4``'s own delay is taken out of every arc. The chip's own driver is timed at the top
  against the pin capacitance. The arcs keep the edge that the ``buf_4`` gives at the pin, into the
  data paths and the clock trees, so a slower chip driver costs more than the model shows.
* A derate at the top never scales a setup or hold value, so each of them already holds the
  block's own loss to its derates on that input, edge and clock (its worst slack without derates
  less its worst slack with them). That loss includes the derate of the register from whose
  arrival the block counts its budgets. A top that times its own registers flat against the model
  therefore counts that share twice, which is pessimistic by about 5% of the mean arrival.
* The clock-to-output arcs and the clock insertion are nominal, and the top's derates scale them.
  A clock-to-output arc is one value for setup and hold, the latest arrival at its output, with a
  load table built around the output's last driver. Read without derates, an output's hold can
  therefore come out optimistic. Read with them, the top's hold budget counts from the mean
  arrival, above the early arrival of the block's reference register, and the model check shows
  that this covers it.
* The resets are bounded inside the block by a maximum delay to their synchronizers. The model
  turns that bound into setup arcs against the clocks, which do not mean the same thing. The resets
  are asynchronous and are held as the section on clocks and resets says.

The block's port budgets count from the mean clock arrival at its registers. At the top, the same
budget is an input delay larger by the block's mean arrival, and an output delay smaller by it, both
against the clock at the block's pin. The closing run's mean arrivals at ss, tt and ff are in the
report *Clock arrivals and timing exceptions*. The mean is taken with the SDC's ``buf_4`` driving
the clock pin and includes that driver's delay, which the model's insertion leaves out, since the
top times its own driver.

Model check
~~~~~~~~~~~

``make model-check`` reads the abstract and each corner's model into an empty top,
``shelf_acq_top``, whose ports are the block's pins, and reads the model as the top must. It
applies the clocks, case analysis, driving cells, loads, derates and port budgets of the mode's
SDC, with every budget moved by the block's mean arrival at that corner, and the port-to-port
exceptions (``scan_en`` has hold exceptions between clocks). It then takes the worst setup and hold
slack of each port group and compares it with the block's own timing of the same paths, which the
model's own session writes from the full netlist and the corner's SPEF. Both sides are timed once
with the SDC's 5% derates and once without any derate. The difference is model less block, so a
positive one means that the model is optimistic.

The check fails when a port group read with the derates is optimistic by more than 50 ps
(``MODEL_CHECK_TOLERANCE`` in ``scripts/views.mk``), when the abstract and the model disagree on a
pin or a direction, when a supply is not a power or ground pin of the model, or when a group is
timed on one side only. The comparison without derates is shown but not judged, since the model
is not meant to be read that way. ``make model-check-bad`` runs the check once on the functional
model at ss with every setup and hold value 0.2 ns smaller, and passes only when the check refuses
it.

The tables of a run, for both modes at ss, tt and ff, go into the report *Model check figures*,
which ``make model-report`` writes from the check's own tables.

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

Release 1.4 (closing run R48) passes the sign-off run and its release bars in both modes at ss, tt
and ff. What the sign-off does not measure and the project's own checks find open is listed in the
repository's pending list and in the README, each with its figure:

* ``core_clk`` insertion misses the specification's 3.5 ns at ss. The report gives the latest
  arrival, and the port budgets above count from the mean arrival, so the top must allow for the
  block's real insertion.
* Hold at ff is met by a small margin (the report's sign-off margins). A chip-level flat timing
  run can read hold inside a block a few picoseconds worse than the block's own timing does, so the
  worst hold paths at ff are worth a look there.
* The SRAM timing rests on a typical-only view (above), and the readout capture on port 0 stays a
  listed risk.
