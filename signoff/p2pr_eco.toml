# build/eco/frozen_except_final.toml is written by the ECO (eco/eco.tcl, then eco/touchup.tcl): the closed
# database's cells that it moved or removed, each one swapped, resized or split by the kit update or made larger by
# the touch-up, as [frozen]'s except list
include = ["signoff/p2pr.limits.toml", "signoff/p2pr.power.toml", "build/eco/frozen_except_final.toml"]
design = "design.json"
patience = 3

[vars]
eco = "build/eco"

[files]
synth = "build/synth/results/asap7/p2pr/base/1_2_yosys.v"
odb = "$eco/6_eco_hold.odb"
gds = "$eco/6_eco_hold.gds"

# the kit update's extraction rules, which make kit writes
[[corner]]
name = "SS"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit/rcx_patterns.rules"

# outline, pins and SRAMs as the closed database placed them
[frozen]
start = "build/flow/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/p2pr.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/p2pr.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"
