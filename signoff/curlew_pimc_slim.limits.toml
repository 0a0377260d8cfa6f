# Curlew-PIMC slim derivative: the standard grade's limits from the specification's targets,
# with the derivative's 2:1 outline in place of the 3:2 one

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 52,000 placed cells
cells = 104000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Static IR drop at the slow corner, with the stated SRAM powers
[power]
mode = "func"
corner = "SS"
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram_256x64 = 0.9
macro_mw.fakeregfile_64x64 = 0.6

# Functional clocks: clk_core 1.0625 GHz, dividers by 2 and 4, hclk 250 MHz
# Setup uncertainty is 3% of each period, hold uncertainty 8 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.0565]

[[timing.clock]]
name = "clk_quarter"
modes = ["func"]
period_ns = 3.764
uncertainty_ns = [0.008, 0.1130]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

# Scan shift: every flop on the clk_core pin at 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Functional port budgets
[[timing.port]]
name = ["dl_in*", "dl_out*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["align_pulse"]
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]

[[timing.port]]
name = ["rx_in_*", "rx_out_*"]
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 1.9]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready", "hresetn", "hrdata*", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 1.8]

# Scan shift port budgets
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads of every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Stated throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_tx_msps"
min = 531.2

[[goal]]
figure = "bench_rx_msps"
min = 265.6

[[goal]]
figure = "bench_latency_core_cycles"
max = 40

# Outline of the slim derivative: a 2:1 die, long side west to east, within the
# product's area bound (262.44 x 131.22 um, core 258.12 x 126.90 um inside a 2.16 um margin)
[[goal]]
figure = "die_area_um2"
max = 34563

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01
