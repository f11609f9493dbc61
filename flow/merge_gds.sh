#!/bin/sh
# Usage: flow/merge_gds.sh DEF GDS WORK_DIR
set -e
def=$1
gds=$2
work=$3
kit=$FLOW_HOME/platforms/asap7
mkdir -p "$work"

# TECHNOLOGY FILE
# The kit's file names its LEF relative to the DEF's folder, and a DEF streamed from elsewhere
# then loses its vias with a warning only. A run-time copy names every LEF by its full path.
lefs=""
for lef in asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_128x64.lef fakeram7_256x32.lef \
    fakeram_256x128.lef; do
    lefs="$lefs<lef-files>$kit/lef/$lef</lef-files>"
done
sed -e "s#<lef-files>.*</lef-files>#$lefs#" -e "s#<base-path>.*</base-path>#<base-path>$kit/KLayout/</base-path>#" \
    "$kit/KLayout/asap7.lyt" > "$work/asap7.lyt"

# MERGE
# The fakeram macros have no layout in the kit and stay empty, as black boxes for LVS.
cells="$kit/gds/asap7sc7p5t_28_R_220121a.gds $kit/gds/asap7sc7p5t_28_L_220121a.gds $kit/gds/asap7sc7p5t_28_SL_220121a.gds"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=keila_dnp -rd in_def="$def" -rd in_files="$cells" \
    -rd seal_file= -rd layer_map= -rd tech_file="$work/asap7.lyt" -rd out_file="$gds" \
    -r "$FLOW_HOME/util/def2stream.py" > "$work/merge.log" 2>&1 || { tail -20 "$work/merge.log"; exit 1; }
grep -E "ERROR|WARNING" "$work/merge.log" | head -20 || true
