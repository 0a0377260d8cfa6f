# Curlew-PIMC fast grade: clk_core at 1.2288 GHz
# Read ahead of each functional mode's SDC, which takes its clock period and setup uncertainties from here.
# Times in ps. The standard grade's file sets the same keys.
set ::curlew_grade(name) fast
set ::curlew_grade(clk_core_period) 813.8
# Setup uncertainty, 3 % of each period
set ::curlew_grade(clk_core_setup) 24.5
set ::curlew_grade(clk_half_setup) 48.9
set ::curlew_grade(clk_quarter_setup) 97.7
