include = "signoff/qe_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/qe_engine/base/1_2_yosys.v"
odb = "build/flow/results/asap7/qe_engine/base/6_final.odb"
gds = "build/flow/results/asap7/qe_engine/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the 16 chains are stitched after global placement, so the RTL ties scan_out low"
