# Curlew-PIMC sign-off, standard grade (clk_core 1.0625 GHz)

include = ["signoff/curlew_pimc.limits.toml", "signoff/curlew_pimc_design.toml", "signoff/curlew_pimc_common.toml", "signoff/curlew_pimc_faults.toml"]
design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/curlew_pimc_grade_standard.sdc", "constraints/curlew_pimc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/curlew_pimc_shift.sdc"]

# This grade's functional views
[[rebuilt]]
committed = "handoff/curlew_pimc_standard_func_SS.lib"
built = "build/flow/views/curlew_pimc_standard_func_SS.lib"

[[rebuilt]]
committed = "handoff/curlew_pimc_standard_func_FF.lib"
built = "build/flow/views/curlew_pimc_standard_func_FF.lib"

[[rebuilt]]
committed = "handoff/curlew_pimc_standard_func.sdc"
built = "build/flow/views/curlew_pimc_standard_func.sdc"

# Release 2.0 goal on power at SS on the workload: release 1.3 budget of 47.6 mW and 3.0 mW of SLVT leakage
[[goal]]
figure = "power_mw"
max = 50.6
