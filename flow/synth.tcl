# Curlew-PIMC synthesis
yosys -import
source flow/config.tcl

set rtl_files $::env(RTL_FILES)
set include_dirs [expr {[info exists ::env(RTL_INCLUDES)] ? $::env(RTL_INCLUDES) : ""}]
set netlist $flow_dir/synth.v
set stage_start [clock seconds]
file mkdir $report_dir

# List the base flavour's libraries at the synthesis corner
set cell_libs {}
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend cell_libs $lib_dir/asap7sc7p5t_${group}_${base_vt}VT_${synth_corner}_nldm_$date.lib.gz
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_${base_vt}VT_${synth_corner}_nldm_220123.lib
lappend cell_libs $seq_lib
set macro_libs {}
foreach macro $macro_masters {
    lappend macro_libs $lib_dir/$macro.lib
}

# Read cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaborate
set slang_args [list -D SYNTHESIS --top $design_top --keep-hierarchy --ignore-assertions]
foreach dir $include_dirs {
    lappend slang_args -I $dir
}
puts "synth: reading [llength $rtl_files] source files"
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design_top

# Check that the clock gates and the clock mux are kit cells before anything is flattened
foreach {pattern cell} {pimc_icg* ICG* pimc_clkmux* AO22*} {
    set wrappers [tee -q -s result.string select -list-mod $pattern]
    if {![llength $wrappers]} {
        error "synth: no module $pattern"
    }
    foreach wrapper $wrappers {
        set found [tee -q -s result.string select -list $wrapper/t:$cell]
        if {[llength $found] != 1} {
            error "synth: $wrapper holds [llength $found] $cell cells, expected one"
        }
    }
}

# Generic synthesis
# Keep the hierarchy through mapping, because ABC run on the flat netlist
# turned the rotator's and expansion's adders into 40-level chains
synth -top $design_top -booth -noabc -run :fine
synth -top $design_top -booth -noabc -run fine:check
chformal -remove
delete t:\$print

# Name each flop after the register it holds
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

# Map flops and logic
set dont_use {}
foreach pattern $synth_dont_use {
    lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use
opt

setundef -zero
set constraint_file $flow_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
abc -script $abc_script {*}$liberty_args {*}$dont_use -constr $constraint_file -D $abc_period_ps

# Flatten once every module is mapped
flatten
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

# Report and check
tee -o $report_dir/synth_check.txt check
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
check -assert -mapped

# Refuse a flop that has no scan twin
set unscannable [tee -q -s result.string select -list t:DFFHQx4* t:DFFLQx4* t:DFFASR* t:DHL* t:DLL*]
if {[llength $unscannable]} {
    error "synth: [llength $unscannable] cells without a scan twin, first [lindex $unscannable 0]"
}

# Summarize
set stat [tee -q -s result.string stat {*}$liberty_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]]
regexp {(\d+)\s+\S+\s+cells} $stat -> cell_count
regexp {Chip area for module '[^']*': ([0-9.]+)} $stat -> chip_area
puts [format "synth: %d cells, %.0f um2 with macros" $cell_count $chip_area]

write_verilog -noattr -noexpr -nohex -nodec $netlist
set seconds [expr {[clock seconds] - $stage_start}]
set handle [open $flow_dir/synth.runtime w]
puts $handle $seconds
close $handle
puts "synth: wrote $netlist after $seconds s"
