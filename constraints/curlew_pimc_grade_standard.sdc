# Curlew-PIMC standard grade: clk_core at 1.0625 GHz
# Read ahead of each functional mode's SDC, which takes its clock period and setup uncertainties from here.
# Times in ps. The fast grade's file sets the same keys.
set ::curlew_grade(name) standard
set ::curlew_grade(clk_core_period) 941
# Setup uncertainty, 3 % of each period
set ::curlew_grade(clk_core_setup) 28.3
set ::curlew_grade(clk_half_setup) 56.5
set ::curlew_grade(clk_quarter_setup) 113.0
