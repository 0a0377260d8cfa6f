# Curlew-PIMC sign-off settings common to both grades
# signoff/curlew_pimc.toml (standard grade) and signoff/curlew_pimc_fast.toml (fast grade) include this file, so
# one layout is judged with the same files, views and faults in both.

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Hand-off views common to both grades: each committed file equals the one that make views just built
[[rebuilt]]
committed = "handoff/curlew_pimc.lef"
built = "build/flow/views/curlew_pimc.lef"

[[rebuilt]]
committed = "handoff/curlew_pimc_shift_SS.lib"
built = "build/flow/views/curlew_pimc_shift_SS.lib"

[[rebuilt]]
committed = "handoff/curlew_pimc_shift_FF.lib"
built = "build/flow/views/curlew_pimc_shift_FF.lib"

[[rebuilt]]
committed = "handoff/curlew_pimc_shift.sdc"
built = "build/flow/views/curlew_pimc_shift.sdc"

[[rebuilt]]
committed = "handoff/curlew_pimc_pins.csv"
built = "build/flow/views/curlew_pimc_pins.csv"

[[rebuilt]]
committed = "handoff/curlew_pimc_spares.csv"
built = "build/flow/views/curlew_pimc_spares.csv"

# Release goal on placed cells, against release 1.0's 68,594
[[goal]]
figure = "placed_cells"
max = 66500

# Own checks on the product's layout, each with a bad input; LAYOUT is named so that a shell set up for the
# derivative cannot point them at its layout
[[fault]]
name = "scan_enable_tied"
build = "FAULT_NETLIST=build/flow/final.v python3 tests/faults/scan_enable_tied.py"
command = "scripts/scan_shift.sh build/flow/final.v"
says = "scan_shift: FAIL shift mismatch on chains"
release = true
needs = ["build/flow/final.v"]

[[fault]]
name = "clock_branch_downsized"
build = "LAYOUT=product openroad -exit -no_init tests/faults/clock_branch_downsized.tcl"
command = "LAYOUT=product CHECK_DB=build/flow/final.odb CHECK_SPEF=build/flow/final.spef CLOCK_CORNER=SS openroad -exit -no_init scripts/clock_report.tcl"
says = "limits exceeded at SS"
release = true
needs = ["build/flow/final.odb", "build/flow/final.spef"]

[[fault]]
name = "spare_clusters_removed"
build = "LAYOUT=product openroad -exit -no_init tests/faults/spare_clusters_removed.tcl"
command = "LAYOUT=product CHECK_DB=build/flow/final.odb openroad -exit -no_init scripts/check_spares.tcl"
says = "FAIL spare reach"
release = true
needs = ["build/flow/final.odb"]

[[fault]]
name = "chain_ends_on_sync"
build = "LAYOUT=product openroad -exit -no_init tests/faults/chain_ends_on_sync.tcl"
command = "LAYOUT=product CHECK_DB=build/flow/final.odb openroad -exit -no_init scripts/check_targets.tcl"
says = "FAIL scan chains"
release = true
needs = ["build/flow/final.odb"]
