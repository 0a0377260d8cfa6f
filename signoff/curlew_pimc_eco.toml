# Curlew-PIMC sign-off of the metal-only ECO trial on spare cells
# The trial is judged in the fast grade, the one the layout is closed at. The standard grade has the same hold
# checks and port budgets in ns on longer periods, so its setup is looser on every path.

include = ["signoff/curlew_pimc_fast.limits.toml", "signoff/curlew_pimc_design.toml"]
design = "design_fast.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

# The change may touch wires and vias only: every cell, fill included, stays in its place
[frozen]
start = "build/flow/final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "a change after the base layers are fixed reconnects spare cells by metal alone"

[[mode]]
name = "func"
sdc = ["constraints/curlew_pimc_grade_fast.sdc", "constraints/curlew_pimc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/curlew_pimc_shift.sdc"]

# Goals of the release that the change is made on
[[goal]]
figure = "placed_cells"
max = 66500

[[goal]]
figure = "power_mw"
max = 58.1
