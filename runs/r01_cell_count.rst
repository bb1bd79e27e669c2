R01: first synthesis and the choice of PATTERN_LENGTH
=====================================================

We synthesized the full-size RTL with the flow's own settings (hierarchical synthesis, ABC's delay
script, no full-adder map, ``SYNTH_ARGS = -noabc``) twice, at PATTERN_LENGTH 12 and 8, and counted
the instances of ``1_synth.odb`` in OpenROAD. The counts include the ten macros, the 160 to 161
clock gates and the buffers and ties that synthesis left.

==============  =========  ======  ================
PATTERN_LENGTH  instances  flops   buffers and ties
==============  =========  ======  ================
12              50,340     10,501  4,335
8               46,871     10,335  3,893
==============  =========  ======  ================

The requirements plan about 37,000 instances. Both counts lie above it, so we set PATTERN_LENGTH to
8, the length that comes nearest. The search engine is the only unit that the length moves (about
870 instances for each sample of the window). The rest of the excess over the plan comes from the
delay-oriented mapping, which gives more and smaller cells than an area mapping, and from about
10,300 flops against the planned 9,000: the 32 segment records hold 87 bits each, and the result
table, the readout queue and the capture registers add 1,000 flops each or so. No logic was added
to reach a size, and none was cut.

The locked limits give a planned size of 74,000 cells, twice the requirements' figure. This is
listed as pending (``locked_cells_limit``) and leaves the size check looser than the requirements.

Not checked in this run: timing. The placed timing is in R02.
