include = "signoff/shelf_acq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/sky130hd/shelf_acq/base/1_synth.v"
odb = "build/flow/results/sky130hd/shelf_acq/base/6_final.odb"
gds = "build/flow/results/sky130hd/shelf_acq/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into twelve chains by the flow after synthesis"
