# Output windows raised out of the SRAM row
source flow/config.tcl

set database $flow_dir/final.odb
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Raise the upper output window of each column by 20 um
set outputs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend outputs [list $inst {*}[$inst getLocation]]
    }
}
if {[llength $outputs] != 4} {
    error "output_windows_out_of_row: [llength $outputs] output windows in $database"
}
set low_y [tcl::mathfunc::min {*}[lmap item $outputs {lindex $item 2}]]
set raised 0
foreach item $outputs {
    lassign $item inst x y
    if {$y == $low_y} continue
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 20 * $dbu}]
    $inst setPlacementStatus FIRM
    incr raised
}
write_db $database
puts "output_windows_out_of_row: raised $raised output windows by 20 um in $database"
