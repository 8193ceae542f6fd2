include = ["signoff/mieres_pbd.limits.toml", "signoff/mieres_pbd_checks.toml"]
design = "design.json"

# The 1.125 GHz grade is routed by the full flow from this RTL, and the
# netlist that it is compared with is that flow's synthesis.
[files]
synth = "build/flow/synth/mieres_pbd.v"
def = "build/flow/final/mieres_pbd.def"
gds = "build/flow/final/mieres_pbd.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mieres_pbd.sdc"]
vars = { SDC_MODE = "func", PBD_GRADE = "1125" }

[[mode]]
name = "shift"
sdc = ["constraints/mieres_pbd.sdc"]
vars = { SDC_MODE = "shift", PBD_GRADE = "1125" }

# FROZEN FLOOR PLAN
# Both grades keep the outline, pins, supply pins and SRAM places of release
# 1.0. Both files were made from the routed layout of release 1.0, and the
# views step drops the abstract's generator line.
[[rebuilt]]
committed = "release/1.0/mieres_pbd.lef"
built = "build/flow/views/mieres_pbd.lef"

[[rebuilt]]
committed = "release/1.0/floorplan.txt"
built = "build/flow/views/floorplan.txt"
