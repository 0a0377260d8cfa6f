# Curlew-PIMC sign-off, fast grade (clk_core 1.2288 GHz)

include = ["signoff/curlew_pimc_fast.limits.toml", "signoff/curlew_pimc_design.toml", "signoff/curlew_pimc_common.toml", "signoff/curlew_pimc_faults.toml"]
design = "design_fast.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/curlew_pimc_grade_fast.sdc", "constraints/curlew_pimc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/curlew_pimc_shift.sdc"]

# This grade's functional views
[[rebuilt]]
committed = "handoff/curlew_pimc_fast_func_SS.lib"
built = "build/flow/views/curlew_pimc_fast_func_SS.lib"

[[rebuilt]]
committed = "handoff/curlew_pimc_fast_func_FF.lib"
built = "build/flow/views/curlew_pimc_fast_func_FF.lib"

[[rebuilt]]
committed = "handoff/curlew_pimc_fast_func.sdc"
built = "build/flow/views/curlew_pimc_fast_func.sdc"

# Release 2.0 goal on power at SS on the workload: release 1.3 budget with dynamic and macro power scaled to 1.2288 GHz, and 3.0 mW of SLVT leakage
[[goal]]
figure = "power_mw"
max = 58.1
