# Curlew-PIMC flavour swap of the last setup misses
source flow/common.tcl
source flow/eco.tcl

# Time the final layout on its own extraction
# A flavour swap keeps each cell's footprint and pins, so the wires and their extraction stay valid and nothing is
# routed again. Hold at FF reads pessimistic in this two-corner session for the divided clocks, which errs safe.
open_session $flow_dir/final.odb func $flow_dir/final.spef
report_stage_timing final_vt_start
set block [ord::get_db_block]

proc slvt_twin {master} {
    if {![regexp {^(.+)_ASAP7_75t_[LR]$} $master -> base]} {
        return ""
    }
    set twin ${base}_ASAP7_75t_SL
    return [expr {[llength [get_lib_cells -quiet */$twin]] ? $twin : ""}]
}

proc worst_hold_through {inst} {
    global fast_corner
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        foreach path [find_timing_paths -through $pin -scenes $fast_corner -path_delay min -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

# Swap the logic cells of every path under the margin to SLVT, round by round
# The margin covers the difference between the flow's extraction and sign-off's. Registers keep their flavour, so
# that no scan hop gets faster, and a cell whose paths have less than the guard of hold slack at FF keeps its own.
set swapped {}
set refused {}
for {set round 1} {$round <= $vt_swap_rounds} {incr round} {
    set paths [find_timing_paths -scenes $slow_corner -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $vt_setup_margin_ps]
    if {![llength $paths]} break
    set failing [llength $paths]

    # Name the pins first, since a swap retimes the design and frees the paths
    set pins {}
    foreach path $paths {
        foreach point [get_property $path points] {
            lappend pins [get_full_name [get_property $point pin]]
        }
    }
    set count 0
    foreach pin [lsort -unique $pins] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [$inst getMaster]
        if {$name in $swapped || $name in $refused || [$master isBlock] || [$master isSequential]} continue
        set twin [slvt_twin [$master getName]]
        if {$twin eq ""} continue
        if {[worst_hold_through $inst] < $vt_hold_guard_ps} {
            lappend refused $name
            continue
        }
        replace_cell $name $twin
        lappend swapped $name
        incr count
    }
    progress "round $round: $failing endpoints under $vt_setup_margin_ps ps, $count cells swapped to SLVT"
    if {!$count} break
}
puts "final_vt: [llength $swapped] cells swapped to SLVT, [llength $refused] kept for hold"
set handle [open $report_dir/final_vt_swapped.txt w]
puts $handle [join $swapped \n]
close $handle

report_stage_timing final_vt
report_stage_cells final_vt
set misses [functional_setup_misses]
if {[llength $misses]} {
    error "final_vt: setup misses left after the swap: $misses"
}

# Write the final database and views again
if {[llength $swapped]} {
    write_db $flow_dir/final.odb
    write_def $flow_dir/final.def
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $flow_dir/final.v
    puts "final_vt: wrote $flow_dir/final.odb, final.def and final.v"
}
