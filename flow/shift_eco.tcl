# Curlew-PIMC shift-mode ECO
source flow/common.tcl
source flow/eco.tcl

# A round reads the database of the stage or round before it
set from_stage $::env(ECO_FROM)
open_session $flow_dir/$from_stage.odb shift $flow_dir/$from_stage.spef
report_shift_timing shift_eco_start

# Repair what the extracted wires still show in shift mode
# The scan enable tree, the scan output buffers and most shift hold buffers come from the placement and tree stages.
set before [instance_states]
global_route -start_incremental
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells $synth_dont_use]

progress "repair_design in shift mode"
repair_design -verbose

# The margin covers the 6.5 ps by which one scan input path read worse once its new wires were extracted.
progress "repair_timing hold in shift mode"
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 8 -verbose
detailed_placement
check_placement -verbose

reroute_changed $before shift_eco
end_shift_stage shift_eco $flow_dir/shift_eco.spef
