# Curlew-PIMC functional ECO
source flow/common.tcl
source flow/eco.tcl

open_session $flow_dir/route.odb func $flow_dir/route.spef
report_stage_timing func_eco_start

# Repair the routed database where a clock misses setup
set changed [repair_functional func_eco]
report_stage_cells func_eco
finish_stage func_eco

# Extract for the shift ECO and report functional timing on it
extract_to_spef $flow_dir/func_eco.spef
report_stage_timing func_eco "changed_instances $changed"
