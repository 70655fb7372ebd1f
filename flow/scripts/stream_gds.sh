#!/usr/bin/env bash
# usage: stream_gds.sh TOP_CELL DEF OUT_GDS [EXTRA_LEF EXTRA_GDS]...
set -euo pipefail
top=$1
def=$2
out=$3
shift 3
platform=$FLOW_HOME/platforms/asap7

lefs=("$platform/lef/asap7_tech_1x_201209.lef")
gds=()
for vt in L R SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
  gds+=("$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds")
done
lefs+=("$platform/lef/fakeram_256x64.lef")
while [ $# -ge 2 ]; do
  lefs+=("$1")
  gds+=("$2")
  shift 2
done

# The technology file names its LEFs relative to the DEF's folder, so it is written
# there. Streamed from elsewhere, the GDS would lose its vias with only a warning.
def_dir=$(dirname "$def")
tech=$def_dir/$top.lyt
${PYTHON_EXE:-python3} "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$tech" \
  --lef-files "${lefs[@]}" \
  --reference-dir "$def_dir"

# fakeram_256x64 is an abstract without layout, so its cell stays empty
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name="$top" \
  -rd in_def="$def" \
  -rd in_files="${gds[*]}" \
  -rd seal_file="" \
  -rd out_file="$out" \
  -rd tech_file="$tech" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
