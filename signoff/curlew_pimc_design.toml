# Curlew-PIMC sign-off settings of the design
# Every configuration of the block includes this file: both speed grades and the spare-cell trial.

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
to = ["u_rstgen.u_rst_sync.stage_reg", "u_rstgen.u_rst_hclk_sync.stage_reg"]
reason = "rst_n is asynchronous, and no flop has an asynchronous reset: both of its edges pass a two-flop synchronizer on clk_core, which resets the datapath, and one on hclk, through which the AHB slave tells both resets from hresetn alone"

[[crossing]]
scheme = "reset"
from = ["u_rstgen.rst_quarter_reg"]
reason = "the clk_quarter reset is passed to hclk through a two-flop synchronizer, so that a pending request is dropped and the image is sent again when the datapath leaves reset"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held_index[*]_reg", "u_cfg_cdc.held_wdata[*]_reg", "u_cfg_cdc.held_write_reg", "u_cfg_cdc.response[*]_reg"]
reason = "request payload held in hclk until acknowledged, and the read word held in clk_quarter from its serving edge until the next read, rst_n included (it has no reset), so it is held while acknowledge is high and while a cut-short acknowledge crosses; each side takes them on its synchronized handshake bit"

# AHB-Lite attributes that a register slave does not use
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "the slave serves every burst as single transfers and takes no protection attribute; htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

