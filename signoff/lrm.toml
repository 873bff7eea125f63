include = "signoff/lrm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/lrm/base/1_2_yosys.v"
def = "build/flow/results/asap7/lrm/base/6_final.def"
gds = "build/flow/results/asap7/lrm/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lrm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrm_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lrm_bist.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/lrm_ram_model.sv", "tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/lrm_ram_model.sv", "tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/lrm_ram_model.sv", "tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/lrm_ram_model.sv", "tb/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; the RTL only carries the ports"

[power]
mode = "func"
workload = "test=workload"
