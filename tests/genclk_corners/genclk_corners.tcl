# Generated clock latency with one or two corners loaded
# Run from the project root: CASE=ff|ss|ss_ff|modes openroad -exit -no_init tests/genclk_corners/genclk_corners.tcl
# The capture clock's arrival at FF must not depend on whether SS is loaded in the same session.
set here [file dirname [info script]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

proc libs {corner} {
    global lib_dir
    set out {}
    foreach {group date} {INVBUF 220122 SIMPLE 211120} {
        lappend out $lib_dir/asap7sc7p5t_${group}_LVT_${corner}_nldm_$date.lib.gz
    }
    lappend out $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
    return $out
}

# Choose the scenes and modes
set case [expr {[info exists ::env(CASE)] ? $::env(CASE) : "ss_ff"}]
switch $case {
    ff { set scenes {FF}; set modes {one} }
    ss { set scenes {SS}; set modes {one} }
    ss_ff { set scenes {SS FF}; set modes {one one} }
    modes { set scenes {SS FF}; set modes {mode_SS mode_FF} }
    default { error "unknown case $case" }
}

# Load the kit, the netlist and the constraints
foreach corner {SS FF} {
    if {$corner in $scenes} {
        foreach lib [libs $corner] {
            read_liberty $lib
        }
    }
}
foreach mode [lsort -unique $modes] {
    set_mode $mode
}
foreach scene $scenes mode $modes {
    define_scene $scene -mode $mode -liberty [libs $scene]
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog $here/genclk_corners.v
link_design genclk_corners
foreach mode [lsort -unique $modes] {
    read_sdc -mode $mode $here/genclk_corners.sdc
}

# Report hold into the generated clock at each scene
foreach scene $scenes mode $modes {
    set_mode $mode
    puts "case $case, scene $scene:"
    report_checks -to capture/D -path_delay min -scenes $scene -format full_clock_expanded
}
