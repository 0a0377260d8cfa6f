# Curlew-PIMC clock tree report
source flow/common.tcl
source scripts/checks.tcl

set database [setting CHECK_DB ""]
set corner [setting CLOCK_CORNER $slow_corner]
set core_limit [setting CORE_LIMIT_PS 350]
set divided_limit [setting DIVIDED_LIMIT_PS 420]
set skew_limit [setting SKEW_LIMIT_PS 80]
set core_target [setting CORE_TARGET_PS 320]
set divided_target [setting DIVIDED_TARGET_PS 390]
set skew_target [setting SKEW_TARGET_PS 60]
set crossing_target [setting CROSSING_TARGET_PS 60]
set report_dir [setting CLOCK_REPORT_DIR $report_dir]
file mkdir $report_dir
if {![file exists $database]} {
    puts "FAIL no database '$database'"
    exit 1
}
if {$corner ni $corners} {
    puts "FAIL unknown corner $corner"
    exit 1
}

# Load one corner only
# With both corners in one session, a divided clock takes the slow latency up to its gate at the fast corner too.
progress "reading $database at $corner"
read_db $database
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
# Every crossing query warns that hclk and clk_quarter share no period, which their max delay already covers.
suppress_message STA 1010
set libs {}
foreach vt $vt_flavors {
    lappend libs {*}[cell_libs $corner $vt]
}
foreach macro $macro_masters {
    lappend libs $lib_dir/$macro.lib
}
foreach lib $libs {
    read_liberty $lib
}
define_scene $corner -liberty $libs
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
set_flow_rc

# Annotate the extracted wires where given, else estimate them from placement
set spef [setting CHECK_SPEF ""]
if {$spef ne ""} {
    if {![file exists $spef]} {
        puts "FAIL no parasitics '$spef'"
        exit 1
    }
    read_spef -corner $corner $spef
} else {
    estimate_parasitics -placement
}

# Collect the sinks
# Every register clock pin counts, macro clock pins too. The divider gates are roots, not sinks.
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sinks $pin
    }
}
foreach inst [block_instances] {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[get_property $pin is_clock] && $pin ni $sinks} {
            lappend sinks $pin
        }
    }
}
progress "[llength $sinks] clock sinks"

# Measure each sink's arrival, midway between early and late
sta::worst_slack_cmd max
set arrival {}
set domain {}
foreach pin $sinks {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {clock by_corner} $times {
        if {![dict exists $by_corner $corner]} continue
        set time [expr {[sta::time_sta_ui [dict get $by_corner $corner]]}]
        dict set arrival [get_full_name $pin] $clock $time
        dict lappend domain $clock $time
    }
}

set failures 0
set stem [file rootname [file tail $database]]
set handle [open $report_dir/${stem}_clock_$corner.txt w]
proc record {line} {
    global handle
    puts $handle $line
    puts $line
}
proc judge_limit {value limit label} {
    global failures
    if {$limit ne "" && $value > $limit} {
        incr failures
        record [format "FAIL %s %.1f ps over the limit of %s ps" $label $value $limit]
    }
}

proc judge_target {value target label} {
    global failures
    if {$target ne "" && $value > $target} {
        incr failures
        record [format "FAIL %s %.1f ps over the design target of %s ps" $label $value $target]
    }
}

# Report insertion delay and skew per domain
set insertion_limits [dict create clk_core $core_limit clk_half $divided_limit clk_quarter $divided_limit hclk ""]
set insertion_targets [dict create clk_core $core_target clk_half $divided_target clk_quarter $divided_target hclk ""]
record "$stem at $corner"
record [format "%-12s %6s %10s %10s %10s %10s" clock sinks min_ps mean_ps max_ps skew_ps]
foreach clock {clk_core clk_half clk_quarter hclk} {
    if {![dict exists $domain $clock]} {
        incr failures
        record "FAIL $clock reaches no sink"
        continue
    }
    set times [dict get $domain $clock]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    record [format "%-12s %6d %10.1f %10.1f %10.1f %10.1f" $clock [llength $times] $low $mean $high [expr {$high - $low}]]
    judge_limit $high [dict get $insertion_limits $clock] "$clock insertion"
    judge_limit [expr {$high - $low}] $skew_limit "$clock skew"
    judge_target $high [dict get $insertion_targets $clock] "$clock insertion"
    judge_target [expr {$high - $low}] $skew_target "$clock skew"
}

# Report skew at crossing register pairs
# Each capturing register is paired with every register of the other domain in its fan-in.
record [format "%-26s %6s %10s %10s" pair_class pairs min_ps max_ps]
foreach {launch capture} {clk_core clk_half clk_half clk_quarter clk_core clk_quarter clk_half clk_core clk_quarter clk_half clk_quarter clk_core} {
    set class $launch->$capture
    set capture_pins {}
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9] {
        dict set capture_pins [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path endpoint_clock_pin]]
    }
    set skews {}
    dict for {data_pin clock_pin} $capture_pins {
        if {![dict exists $arrival $clock_pin $capture]} continue
        set capture_time [dict get $arrival $clock_pin $capture]
        foreach start [get_pins -quiet [get_fanin -to [get_pins $data_pin] -startpoints_only -flat]] {
            set start_name [get_full_name $start]
            if {![dict exists $arrival $start_name $launch]} continue
            lappend skews [expr {[dict get $arrival $start_name $launch] - $capture_time}]
        }
    }
    if {![llength $skews]} {
        record [format "%-26s %6d %10s %10s" $class 0 - -]
        continue
    }
    set low [tcl::mathfunc::min {*}$skews]
    set high [tcl::mathfunc::max {*}$skews]
    record [format "%-26s %6d %10.1f %10.1f" $class [llength $skews] $low $high]
    judge_limit [expr {max(abs($low), abs($high))}] $skew_limit "$class skew"
    judge_target [expr {max(abs($low), abs($high))}] $crossing_target "$class skew"
}
close $handle

if {$failures} {
    puts "clock_report: $failures limits exceeded at $corner"
    exit 1
}
puts "clock_report: every limit and design target met at $corner"
