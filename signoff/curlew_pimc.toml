# Curlew-PIMC sign-off configuration

include = "signoff/curlew_pimc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/curlew_pimc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/curlew_pimc_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The kit's register-file model has other ports than its LEF and Liberty
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by placement after synthesis"

# The phase output was added after the limits were set; it takes the
# budget of the other clk_core ports
[[timing.port]]
name = ["clk_phase*"]
modes = ["func"]
output_ns = [0.0, 0.47]

# Clock-domain crossings, as the plan's configuration handshake describes them
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request_reg", "u_cfg_cdc.acknowledge_reg"]
reason = "four-phase request and acknowledge between hclk and clk_quarter, two flops each way"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rstgen.u_rst_sync.stage_reg"]
reason = "rst_n is asynchronous; it is asserted at once and released through a two-flop synchronizer on clk_core"

[[crossing]]
scheme = "reset"
from = ["u_rstgen.rst_quarter_reg"]
reason = "the clk_quarter reset is passed to hclk through a two-flop synchronizer so that a pending request is dropped"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held_index[*]_reg", "u_cfg_cdc.held_wdata[*]_reg", "u_cfg_cdc.held_write_reg", "u_cfg_cdc.response[*]_reg"]
reason = "request payload held in hclk until acknowledged, and response held in clk_quarter while acknowledge is high; each side takes them on its synchronized handshake bit"

# AHB-Lite attributes that a register slave does not use
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "the slave serves every burst as single transfers and takes no protection attribute; htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

# Hand-off views: each committed file equals the one that make views just built from the final database
# The committed set is release 1.3's, built from the clip change's layout and compared in full by
# signoff/curlew_pimc_clip.toml. The base layout's views equal it but for the functional SDC, compared as text,
# whose budget notes give each clock's mean arrival (clk_core 263.0 ps at SS here against 263.1 ps on the changed
# layout), so that entry is left out here.
[[rebuilt]]
committed = "handoff/curlew_pimc.lef"
built = "build/flow/views/curlew_pimc.lef"

[[rebuilt]]
committed = "handoff/curlew_pimc_func_SS.lib"
built = "build/flow/views/curlew_pimc_func_SS.lib"

[[rebuilt]]
committed = "handoff/curlew_pimc_func_FF.lib"
built = "build/flow/views/curlew_pimc_func_FF.lib"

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

# Release 1.1 goals against release 1.0 (68,594 placed cells, 48.10 mW)
[[goal]]
figure = "placed_cells"
max = 66500

[[goal]]
figure = "power_mw"
max = 47.6

# Own checks, each with a bad input
[[fault]]
name = "scan_enable_tied"
build = "python3 tests/faults/scan_enable_tied.py"
command = "scripts/scan_shift.sh build/flow/final.v"
says = "scan_shift: FAIL shift mismatch on chains"
release = true
needs = ["build/flow/final.v"]

[[fault]]
name = "pending_no_reset"
patch = "tests/faults/pending_no_reset.patch"
command = "scripts/fourstate.sh"
says = "fourstate: FAIL"

[[fault]]
name = "clock_branch_downsized"
build = "openroad -exit -no_init tests/faults/clock_branch_downsized.tcl"
command = "CHECK_DB=build/flow/final.odb CHECK_SPEF=build/flow/final.spef CLOCK_CORNER=SS openroad -exit -no_init scripts/clock_report.tcl"
says = "limits exceeded at SS"
release = true
needs = ["build/flow/final.odb", "build/flow/final.spef"]

[[fault]]
name = "spare_clusters_removed"
build = "openroad -exit -no_init tests/faults/spare_clusters_removed.tcl"
command = "CHECK_DB=build/flow/final.odb openroad -exit -no_init scripts/check_spares.tcl"
says = "FAIL spare reach"
release = true
needs = ["build/flow/final.odb"]

[[fault]]
name = "chain_ends_on_sync"
build = "openroad -exit -no_init tests/faults/chain_ends_on_sync.tcl"
command = "CHECK_DB=build/flow/final.odb openroad -exit -no_init scripts/check_targets.tcl"
says = "FAIL scan chains"
release = true
needs = ["build/flow/final.odb"]
