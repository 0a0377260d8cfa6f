# Curlew-PIMC slim derivative settings

# Build
set flow_dir build/slim/flow
set report_dir $flow_dir/reports

# Grade
# The derivative is closed and signed off at the standard grade (clk_core 941.2 ps).
set default_grade standard

# Floorplan
# The core is 4,780 sites by 470 rows (2:1 die of 262.44 x 131.22 um, 52.5 % starting utilization), inside the
# product's area bound. All eight SRAMs form one row, the output windows stacked two high as a third facing pair,
# from x = 104 to 246 um. The row starts 27 um west of the die's middle, where the Rx pins divide.
set core_size {258.120 126.900}
set aspect_ratio 2.0
set field_rows 1
set field_span_um {104 246}
set rx_split middle

# Clock tree
# clk_half and clk_quarter span the SRAM row as well as clk_core.
set far_leaf_clocks {clk_core clk_half clk_quarter}

# Spare cells
# Same cell pitch as the product's 9 x 6 grid, about 25 um
set spare_grid {10 5}
