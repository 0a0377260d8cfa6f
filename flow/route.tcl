# Curlew-PIMC routing
source flow/common.tcl
source flow/eco.tcl

open_session $flow_dir/cts_shift.odb func
check_constrained

set_dont_use [get_lib_cells {*_ASAP7_75t_R *_ASAP7_75t_SL}]
set_dont_use [get_lib_cells $synth_dont_use]
set block [ord::get_db_block]

# Global route
proc overflow_of {route_log} {
    set overflow ""
    foreach line [split $route_log \n] {
        if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
            set overflow $total
        }
    }
    return $overflow
}
progress "global_route"
tee -quiet -variable route_log {global_route -congestion_iterations 100 -allow_congestion -verbose \
    -congestion_report_file $report_dir/route_congestion.rpt}
puts $route_log
set overflow [overflow_of $route_log]
if {$overflow eq ""} {
    error "no overflow figure in the global route log"
}
puts "route: global route overflow $overflow"

# Repair setup on the routed wires, with SLVT allowed
# Setup reads about 60 ps worse here than on placement estimates, mostly at the crossing registers.
progress "repair_timing setup"
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells $synth_dont_use]
repair_timing -setup -verbose

# Legalize and route the changes
progress "incremental global_route"
detailed_placement
check_placement -verbose
global_connect
tee -quiet -variable route_log {global_route -end_incremental -congestion_report_file $report_dir/route_congestion_incremental.rpt}
puts $route_log
if {[overflow_of $route_log] ne ""} {
    set overflow [overflow_of $route_log]
}
puts "route: overflow after repair $overflow"

# Report timing per clock on the global routes
progress "timing reports"
estimate_parasitics -global_routing
report_stage_timing groute "overflow $overflow"

# Count cells and the SLVT share
report_stage_cells groute

finish_stage groute

if {$overflow > 0} {
    error "global route left $overflow overflow, detailed route skipped"
}

# Detailed route
progress "detailed_route"
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations DRC violations after detailed route"
finish_stage route

# Report timing per clock on extracted parasitics
extract_to_spef $flow_dir/route.spef
report_stage_timing route "drc_violations $violations"

if {$violations > 0} {
    error "detailed route left $violations DRC violations"
}
