# Curlew-PIMC sign-off settings common to both grades
# signoff/curlew_pimc.toml (standard grade) and signoff/curlew_pimc_fast.toml (fast grade) include this file, so
# one layout is judged by the same macros, crossings, allowances, scan ports, views and faults in both.

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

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

# The clip flag, each fault caught by the bench
[[fault]]
patch = "tests/faults/clip_set_without_valid.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_set_over_clears.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_read_clear_unserved.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_flag_in_bit5.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_clear_by_hresetn.patch"
fails = "bench"
