include = ["signoff/mieres_pbd_compact.limits.toml", "signoff/mieres_pbd_checks.toml"]
design = "design.json"

# The area-reduced derivative is routed by the full flow from this RTL in the
# compact outline, at the 1.125 GHz grade's constraints.
[files]
synth = "build/flow_compact/synth/mieres_pbd.v"
def = "build/flow_compact/final/mieres_pbd.def"
gds = "build/flow_compact/final/mieres_pbd.gds"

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

# RELEASED FLOOR PLAN
# The derivative's abstract and floor plan view of release 1.4, copied from
# its views by make release-views. The views step drops the abstract's
# generator line.
[[rebuilt]]
committed = "release/1.4/mieres_pbd.lef"
built = "build/flow_compact/views/mieres_pbd.lef"

[[rebuilt]]
committed = "release/1.4/floorplan.txt"
built = "build/flow_compact/views/floorplan.txt"
