include = ["signoff/mieres_pbd_sram128.limits.toml", "signoff/mieres_pbd_checks.toml"]
design = "designs/mieres_pbd_sram128.json"

# The derivative with four 256x128 SRAMs is routed by the full flow from this
# RTL with the wide memory setting, at the 1.125 GHz grade's constraints.
[files]
synth = "build/flow_sram128/synth/mieres_pbd.v"
def = "build/flow_sram128/final/mieres_pbd.def"
gds = "build/flow_sram128/final/mieres_pbd.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mieres_pbd.sdc"]
vars = { SDC_MODE = "func", PBD_GRADE = "1125" }

[[mode]]
name = "shift"
sdc = ["constraints/mieres_pbd.sdc"]
vars = { SDC_MODE = "shift", PBD_GRADE = "1125" }

# SAME SLOT
# The derivative takes the 1.125 GHz grade's outline, pins and supply pins,
# so its abstract equals release 1.0's. The views step drops the abstract's
# generator line.
[[rebuilt]]
committed = "release/1.0/mieres_pbd.lef"
built = "build/flow_sram128/views/mieres_pbd.lef"

# RELEASED FLOOR PLAN
# The derivative's floor plan view of release 1.5, copied from its views by
# make release-views, with its own SRAM places.
[[rebuilt]]
committed = "release/1.5/floorplan.txt"
built = "build/flow_sram128/views/floorplan.txt"
