# Curlew-PIMC sign-off, slim derivative (2:1 outline), standard grade (clk_core 1.0625 GHz)
# The product's netlist in the derivative's own layout, judged with the product's design settings and faults.

include = ["signoff/curlew_pimc_slim.limits.toml", "signoff/curlew_pimc_design.toml", "signoff/curlew_pimc_faults.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/slim/flow/synth.v"
odb = "build/slim/flow/final.odb"
gds = "build/slim/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/curlew_pimc_grade_standard.sdc", "constraints/curlew_pimc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/curlew_pimc_shift.sdc"]

# The derivative's hand-off views: each committed file equals the one that make slim_views just built
[[rebuilt]]
committed = "handoff_slim/curlew_pimc_slim.lef"
built = "build/slim/flow/views/curlew_pimc_slim.lef"

[[rebuilt]]
committed = "handoff_slim/curlew_pimc_slim_standard_func_SS.lib"
built = "build/slim/flow/views/curlew_pimc_slim_standard_func_SS.lib"

[[rebuilt]]
committed = "handoff_slim/curlew_pimc_slim_standard_func_FF.lib"
built = "build/slim/flow/views/curlew_pimc_slim_standard_func_FF.lib"

[[rebuilt]]
committed = "handoff_slim/curlew_pimc_slim_standard_func.sdc"
built = "build/slim/flow/views/curlew_pimc_slim_standard_func.sdc"

[[rebuilt]]
committed = "handoff_slim/curlew_pimc_slim_shift_SS.lib"
built = "build/slim/flow/views/curlew_pimc_slim_shift_SS.lib"

[[rebuilt]]
committed = "handoff_slim/curlew_pimc_slim_shift_FF.lib"
built = "build/slim/flow/views/curlew_pimc_slim_shift_FF.lib"

[[rebuilt]]
committed = "handoff_slim/curlew_pimc_slim_shift.sdc"
built = "build/slim/flow/views/curlew_pimc_slim_shift.sdc"

[[rebuilt]]
committed = "handoff_slim/curlew_pimc_slim_pins.csv"
built = "build/slim/flow/views/curlew_pimc_slim_pins.csv"

[[rebuilt]]
committed = "handoff_slim/curlew_pimc_slim_spares.csv"
built = "build/slim/flow/views/curlew_pimc_slim_spares.csv"

# Release goals of the standard grade
[[goal]]
figure = "placed_cells"
max = 66500

[[goal]]
figure = "power_mw"
max = 50.6

# Own checks on the derivative's layout, each with a bad input
[[fault]]
name = "scan_enable_tied"
build = "FAULT_NETLIST=build/slim/flow/final.v python3 tests/faults/scan_enable_tied.py"
command = "SCAN_SHIFT_DIR=build/slim/scan_shift SCAN_REPORT=build/slim/flow/reports/scan_chains.txt scripts/scan_shift.sh build/slim/flow/final.v"
says = "scan_shift: FAIL shift mismatch on chains"
release = true
needs = ["build/slim/flow/final.v", "build/slim/flow/reports/scan_chains.txt"]

[[fault]]
name = "clock_branch_downsized"
build = "LAYOUT=slim openroad -exit -no_init tests/faults/clock_branch_downsized.tcl"
command = "LAYOUT=slim CHECK_DB=build/slim/flow/final.odb CHECK_SPEF=build/slim/flow/final.spef CLOCK_CORNER=SS openroad -exit -no_init scripts/clock_report.tcl"
says = "limits exceeded at SS"
release = true
needs = ["build/slim/flow/final.odb", "build/slim/flow/final.spef"]

[[fault]]
name = "spare_clusters_removed"
build = "LAYOUT=slim openroad -exit -no_init tests/faults/spare_clusters_removed.tcl"
command = "LAYOUT=slim CHECK_DB=build/slim/flow/final.odb openroad -exit -no_init scripts/check_spares.tcl"
says = "FAIL spare reach"
release = true
needs = ["build/slim/flow/final.odb"]

[[fault]]
name = "chain_ends_on_sync"
build = "LAYOUT=slim openroad -exit -no_init tests/faults/chain_ends_on_sync.tcl"
command = "LAYOUT=slim CHECK_DB=build/slim/flow/final.odb openroad -exit -no_init scripts/check_targets.tcl"
says = "FAIL scan chains"
release = true
needs = ["build/slim/flow/final.odb"]

[[fault]]
name = "output_windows_out_of_row"
build = "LAYOUT=slim openroad -exit -no_init tests/faults/output_windows_out_of_row.tcl"
command = "LAYOUT=slim CHECK_DB=build/slim/flow/final.odb openroad -exit -no_init scripts/check_targets.tcl"
says = "FAIL output windows stacked"
release = true
needs = ["build/slim/flow/final.odb"]
