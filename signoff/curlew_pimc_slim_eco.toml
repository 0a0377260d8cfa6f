# Curlew-PIMC sign-off of the metal-only ECO trial on the slim derivative's spare cells
# The trial is judged in the standard grade, the one the derivative is closed and signed off at.

include = ["signoff/curlew_pimc_slim.limits.toml", "signoff/curlew_pimc_design.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/slim/flow/synth.v"
odb = "build/slim/eco/final.odb"
gds = "build/slim/eco/final.gds"

# The change may touch wires and vias only: every cell, fill included, stays in its place
[frozen]
start = "build/slim/flow/final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "a change after the base layers are fixed reconnects spare cells by metal alone"

[[mode]]
name = "func"
sdc = ["constraints/curlew_pimc_grade_standard.sdc", "constraints/curlew_pimc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/curlew_pimc_shift.sdc"]

# Goals of the derivative
[[goal]]
figure = "placed_cells"
max = 66500

[[goal]]
figure = "power_mw"
max = 50.6
