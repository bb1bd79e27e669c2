# Release 1.3: the trigger holdoff, made as a functional ECO on release 1.2's signed-off database
# (specification, trigger holdoff ECO). The same locked limits and shared settings as release 1.2;
# the design is the patched copy that make holdoff-src writes, and its synthesized netlist is the
# reference for equivalence.
include = ["signoff/shelf_acq.limits.toml", "signoff/power_sources.toml", "signoff/shelf_acq_common.toml",
           "signoff/shelf_acq_holdoff_frozen.toml"]
name = "shelf_acq-holdoff"
design = "eco/design.json"
# Every tool time-out is multiplied for the 100,000-instance layout.
patience = 4

[vars]
base = "build/flow/results/sky130hd/shelf_acq/eco"
final = "build/flow/results/sky130hd/shelf_acq/holdoff"

[files]
synth = "$final/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"


# The ECO's own targets, from the specification's estimate (trigger holdoff ECO, size).
[[goal]]
figure = "cells_added"
max = 1800

[[goal]]
figure = "cells_removed"
max = 1400

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3000
