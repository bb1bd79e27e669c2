include = ["signoff/shelf_acq.limits.toml", "signoff/power_sources.toml", "signoff/shelf_acq_common.toml"]
design = "design.json"
# Every tool time-out is multiplied for the 100,000-instance layout.
patience = 4

# The signed-off database is the ECO variant's. An earlier stage of the main run can be judged,
# for the checks that read no GDS, with -D final=build/flow/results/sky130hd/shelf_acq/base
# -D stage=4_cts.
[vars]
results = "build/flow/results/sky130hd/shelf_acq/base"
final = "build/flow/results/sky130hd/shelf_acq/eco"
stage = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$final/$stage.odb"
gds = "$final/6_final.gds"
