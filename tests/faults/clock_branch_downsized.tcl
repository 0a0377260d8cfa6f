# Downsized clk_half branch buffer
source flow/config.tcl

set database $flow_dir/final.odb
read_db $database
set block [ord::get_db_block]

proc is_buffer {iterm} {
    return [string match BUF* [[[$iterm getInst] getMaster] getName]]
}

# Walk the clk_half tree from its divider gate
set gate [$block findInst [lindex $divider_gates 0]]
if {$gate eq "NULL"} {
    puts "clock_branch_downsized: no divider gate [lindex $divider_gates 0]"
    exit 1
}
set frontier [list [[$gate findITerm GCLK] getNet]]
set longest NULL
set longest_span 0
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![is_buffer $iterm]} continue
            set output [[$iterm getInst] findITerm Y]
            set output_net [$output getNet]
            lappend next $output_net

            # Keep the branch buffer whose net spans the most, taking a buffer that drives only buffers
            set branch 1
            foreach load [$output_net getITerms] {
                if {[$load isInputSignal] && ![is_buffer $load]} {
                    set branch 0
                }
            }
            set box [$output_net getTermBBox]
            set span [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]
            if {$branch && $span > $longest_span} {
                set longest [$iterm getInst]
                set longest_span $span
            }
        }
    }
    set frontier $next
}
if {$longest eq "NULL"} {
    puts "clock_branch_downsized: the clk_half tree has no branch buffer"
    exit 1
}

# Swap it for the smallest buffer of its flavour
set old [[$longest getMaster] getName]
regsub {^BUF[^_]*} $old BUFx2 new
$longest swapMaster [[ord::get_db] findMaster $new]
puts [format "clock_branch_downsized: %s from %s to %s, net span %.1f um" [$longest getName] $old $new \
          [expr {double($longest_span) / [$block getDbUnitsPerMicron]}]]
write_db $database
