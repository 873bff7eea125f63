include = "signoff/lrm.limits.toml"
design = "build/eco1/src/design.json"
patience = 4

[vars]
flow = "build/eco1/flow"

[files]
synth = "build/eco1/synth/1_2_yosys.v"
def = "$flow/results/asap7/lrm/base/6_final.def"
gds = "$flow/results/asap7/lrm/base/6_final.gds"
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

[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]",
         "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]"]
reason = "every DRAM transfer is one 32-byte line, so the low five address bits are zero"

[[allow]]
what = "constant_output"
names = ["m_axi_awid", "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_wstrb", "m_axi_wlast",
         "m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "single-beat INCR transfers of 32 bytes with all strobes on ID 0 for writes, fixed by the interface"

[[allow]]
what = "unread_input"
names = ["m_axi_bid", "m_axi_rlast"]
reason = "all writes use ID 0, and every read is a single beat, so these carry nothing the engine needs"

# the bench's runs read the patched cases from the copy, and are named with that folder
[power]
mode = "func"
workload = "test=workload,cases=cases"

# ECO 1 edits release 1.2's final layout. Its netlist and logic gain the count, its adder and the terms into
# held_data[63:32]; its clock tree gains the new flops on leaves of its own choosing; its base layers gain the new
# cells where fill stood. Ports, pins and their order, the outline and every released cell's place stay.
[frozen]
start = "build/flow/results/asap7/lrm/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "ECO 1 adds logic and its routing to release 1.2's layout and moves or removes no released cell"

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Twice the change alone: the new registers' cones in the patched synthesis (32 flops and 188 gates) and the
# terms into held_data[63:32] as built, an AND3 and an OR2 a bit, two select cells, two load select inverters and
# four count inverters (72 cells). Synthesis merges the terms into the word multiplexer, so they have no count of
# their own there.
[[goal]]
figure = "cells_added"
max = 584
