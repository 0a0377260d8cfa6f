# Curlew-PIMC sign-off of release 1.3: the clip flag as a metal-only ECO on spare cells
# It runs in the patched copy of the project (make clip_copy), where build/base holds the release 1.2 layout and
# build/flow the changed one.

include = "signoff/curlew_pimc.limits.toml"
name = "curlew_pimc_clip"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# The change may touch wires and vias only: every cell, fill included, stays in its place
[frozen]
start = "build/base/final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "a change after the base layers are fixed reconnects spare cells by metal alone"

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

# Hand-off set of release 1.3, from the changed layout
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
committed = "handoff/curlew_pimc_func.sdc"
built = "build/flow/views/curlew_pimc_func.sdc"

[[rebuilt]]
committed = "handoff/curlew_pimc_shift.sdc"
built = "build/flow/views/curlew_pimc_shift.sdc"

[[rebuilt]]
committed = "handoff/curlew_pimc_pins.csv"
built = "build/flow/views/curlew_pimc_pins.csv"

[[rebuilt]]
committed = "handoff/curlew_pimc_spares.csv"
built = "build/flow/views/curlew_pimc_spares.csv"

# Targets of the change: no cell added, removed, resized or moved, and the release goals
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "placed_cells"
max = 66500

[[goal]]
figure = "power_mw"
max = 47.6

# Errors planted on the few new lines, which the mutant draw over the whole RTL seldom reaches
[[fault]]
patch = "eco/faults/clip_set_without_valid.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/clip_set_over_clears.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/clip_read_clear_unserved.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/clip_flag_in_bit5.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/clip_clear_by_hresetn.patch"
fails = "bench"
