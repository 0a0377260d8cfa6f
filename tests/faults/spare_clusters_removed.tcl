# Spare clusters missing from the west half
source flow/config.tcl

set database $flow_dir/final.odb
read_db $database
set block [ord::get_db_block]
set middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]

# Find the clusters whose first inverter lies west of the middle
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_inv2_1$} [$inst getName] -> tag] && [lindex [$inst getLocation] 0] < $middle} {
        lappend clusters $tag
    }
}
if {![llength $clusters]} {
    puts "spare_clusters_removed: no spare cluster west of the middle"
    exit 1
}

# Remove their tie nets and cells
set nets {}
foreach net [$block getNets] {
    if {[regexp {^spare_(\d+)_low_} [$net getName] -> tag] && $tag in $clusters} {
        $net setDoNotTouch 0
        lappend nets $net
    }
}
set removed 0
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> tag] && $tag in $clusters} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach net $nets {
    odb::dbNet_destroy $net
}
puts "spare_clusters_removed: [llength $clusters] clusters, $removed cells removed"
write_db $database
