#!/usr/bin/env bash
# Streams the final DEF to GDS with KLayout: the platform's layer map, and
# the standard cells as instances of the kit's own cell layouts. The
# technology file names its LEFs by absolute path, because KLayout counts a
# relative one from the DEF's folder and drops the vias without an error.
# GDS_EXTRA_FILES adds layouts of the level's macros, and GDS_ALLOW_EMPTY
# names the cells that may stay without one (read by def2stream.py).
# usage: 6_gds.sh LEVEL LEVEL_DIR
set -euo pipefail
level=$1 dir=$2
platform=$PLATFORM_DIR

lefs=""
for lef in $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
           $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef; do
  lefs+="<lef-files>$(realpath "$lef")</lef-files>"
done
sed -e "s|<lef-files>.*</lef-files>|$lefs|" $platform/KLayout/asap7.lyt > "$dir/6_gds.lyt"

klayout -zz -rd design_name="$level" \
  -rd in_def="$(realpath "$dir/6_final.def")" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds ${GDS_EXTRA_FILES:-}" \
  -rd seal_file="" \
  -rd out_file="$dir/6_final.gds" \
  -rd tech_file="$dir/6_gds.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
