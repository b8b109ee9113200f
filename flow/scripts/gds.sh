#!/bin/bash
# stream out a level's final DEF, with the kit's cells and, at the top, the partition's GDS merged in
set -euo pipefail
stage_dir=$1
design=$2
shift 2
platform=$FLOW_HOME/platforms/asap7
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
gds=()
for vt in $FLOW_VT; do
  tag=${vt%VT}
  lefs+=("$platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef")
  gds+=("$platform/gds/asap7sc7p5t_28_${tag}_220121a.gds")
done
lefs+=("$platform/lef/fakeram7_128x64.lef" "$platform/lef/fakeram7_64x256.lef")

# further views of hardened blocks: LEF and GDS pairs
while [ $# -gt 0 ]; do
  lefs+=("$1")
  gds+=("$2")
  shift 2
done

# absolute LEF paths, because the tool reads them relative to the DEF's folder otherwise
${PYTHON_EXE:-python3} $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $stage_dir/klayout.lyt --lef-files "${lefs[@]}" --reference-dir $stage_dir

# the fakeram macros have no layout in the kit, so their cells stay empty in the stream
GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=$design -rd in_def=$stage_dir/6_final.def \
  -rd in_files="${gds[*]}" -rd seal_file="" -rd out_file=$stage_dir/6_final.gds \
  -rd tech_file=$stage_dir/klayout.lyt -rd layer_map="" -r $FLOW_HOME/util/def2stream.py
