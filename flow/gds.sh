#!/bin/bash
# Curlew-PIMC GDS merge
set -eo pipefail

flow_dir=${GDS_DIR:-build/flow}
platform_dir=$FLOW_HOME/platforms/asap7
lef_dir=$platform_dir/lef

# Write the KLayout technology
# LEF paths in the .lyt count from the DEF's folder, so it is generated there.
echo "gds: technology file"
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform_dir/KLayout/asap7.lyt" \
    --output $flow_dir/klayout.lyt \
    --lef-files "$lef_dir/asap7_tech_1x_201209.lef" \
        "$lef_dir"/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
        "$lef_dir"/fakeram_256x128.lef "$lef_dir"/fakeram_256x64.lef "$lef_dir"/fakeregfile_64x64.lef \
    --reference-dir $flow_dir

# Merge the cells' layouts into the routed DEF
# The SRAM and register-file abstracts have no layout in the kit, so their cells stay empty.
echo "gds: merge"
rm -f $flow_dir/final.gds
GDS_ALLOW_EMPTY='fake.*' klayout -zz \
    -rd design_name=curlew_pimc \
    -rd in_def=$flow_dir/final.def \
    -rd in_files="$(echo "$platform_dir"/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds)" \
    -rd seal_file="" \
    -rd out_file=$flow_dir/final.gds \
    -rd tech_file=$flow_dir/klayout.lyt \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee $flow_dir/gds.log

# Fail on a lost via or an empty cell other than the macros
if grep -q "ERROR\|No layout\|not found" $flow_dir/gds.log; then
    echo "gds: the merge log has errors"
    exit 1
fi
test -s $flow_dir/final.gds
echo "gds: wrote $flow_dir/final.gds ($(stat -c %s $flow_dir/final.gds) bytes)"
