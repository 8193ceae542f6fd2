include = ["signoff/mieres_pbd.limits.toml", "signoff/mieres_pbd_checks.toml"]
design = "design.json"

# The release layout is the metal-only change of release 1.1's layout, and
# the netlist that it is compared with is this RTL's synthesis.
[files]
synth = "build/flow/synth/mieres_pbd.v"
def = "build/eco/final/mieres_pbd.def"
gds = "build/eco/final/mieres_pbd.gds"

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
# Release 1.1 keeps the outline, pins, supply pins and SRAM places of release
# 1.0. Both files were made from the routed layout of release 1.0; the
# abstract's generator line is dropped by the views step.
[[rebuilt]]
committed = "release/1.0/mieres_pbd.lef"
built = "build/flow/views/mieres_pbd.lef"

[[rebuilt]]
committed = "release/1.0/floorplan.txt"
built = "build/flow/views/floorplan.txt"

# METAL-ONLY CHANGE
# Release 1.2 keeps every cell of release 1.1 in its place, fill included,
# and changes only the layers that the router draws on.
[frozen]
start = "build/base/mieres_pbd.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "revision 0x02 is made with spare cells and rerouted nets on the routed layout of release 1.1, whose base layers stay as they are"
