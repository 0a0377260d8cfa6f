# Scan chain ending on a synchronizer's first stage
source flow/config.tcl

set database $flow_dir/final.odb
read_db $database
set block [ord::get_db_block]

# Find the SI pins and scan_out gate inputs that a chain net reaches through buffers
proc chain_loads {net} {
    set found {}
    set frontier [list $net]
    for {set depth 0} {$depth < 40 && [llength $frontier] && ![llength $found]} {incr depth} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_gate_* [$inst getName]]} {
                    lappend found $iterm
                } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return $found
}

proc move {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Pick the first synchronizer first stage on a chain
set stage NULL
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[string match $sync_first_stage [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
        set stage $inst
        break
    }
}
if {$stage eq "NULL"} {
    puts "chain_ends_on_sync: no scan flop matches $sync_first_stage"
    exit 1
}
set stage_in [[$stage findITerm SI] getNet]
set stage_out [[$stage findITerm QN] getNet]
set following [chain_loads $stage_out]
if {[llength $following] != 1} {
    puts "chain_ends_on_sync: [$stage getName] leads to [llength $following] chain pins"
    exit 1
}

# Take the stage out of its place in the chain
set following [lindex $following 0]
move $following $stage_in

# Walk to the scan_out gate of the same chain
set pin $following
for {set length 0} {$length < 100000} {incr length} {
    set inst [$pin getInst]
    if {[string match scan_out_gate_* [$inst getName]]} break
    set next [chain_loads [[$inst findITerm QN] getNet]]
    if {[llength $next] != 1} {
        puts "chain_ends_on_sync: the chain forks or breaks after [$inst getName]"
        exit 1
    }
    set pin [lindex $next 0]
}

# Put the stage last, between the old last flop and the gate
set last_net [$pin getNet]
move [$stage findITerm SI] $last_net
move $pin $stage_out
puts "chain_ends_on_sync: [$stage getName] now ends the chain at [[$pin getInst] getName]"
write_db $database
