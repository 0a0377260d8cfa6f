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
# The stacked output windows stand 0.54 um apart: abutted, the upper one's rdata[0] pin at its south edge broke the M4
# spacing to the lower one's obstruction (run L8, two violations left by the detailed router).
set output_stack_gap 0.54

# Clock tree
# clk_half and clk_quarter span the SRAM row as well as clk_core. The through-bus stage 2 registers east of the row and
# the clk_quarter registers north of it get trees of their own, so that each main tree stays compact (run L4: clk_core
# 272 to 324 ps and clk_quarter 294 to 350 ps at SS with the east split alone; run L5 sized the chains before the
# domain balance, which then moved the main trees alone and left the north group 40 ps early). One balance buffer moves a domain
# by about 23 ps, and with the latest mean taken again every round the domains overtook each other for eight rounds
# (runs L2, L3), so each domain is brought to within 10 ps, under half a buffer, of the first round's latest mean. At
# 12 ps clk_core stayed 12 ps under the target and its crossing pairs into clk_half reached -57.7 ps (run L6).
set far_leaf_clocks {clk_core clk_half clk_quarter}
set clock_splits {clk_core east clk_quarter north}
set balance_tolerance_ps 10.0
set balance_fixed_target 1

# Spare cells
# Same cell pitch as the product's 9 x 6 grid, about 25 um. The clusters follow repair_design here, because its
# through-bus repeaters above the SRAM row stood 28.4 um from the nearest cluster (run L9).
set spare_grid {10 5}
set spares_after_repair 1
