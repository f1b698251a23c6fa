#!/usr/bin/env bash
# ============================================================================
# gds.sh : stream a routed level to GDS with KLayout
# ============================================================================
set -euo pipefail

build=build/$DESIGN
platform=$FLOW_HOME/platforms/asap7

# ---------------------------------------------------------------- technology
# KLayout finds the LEFs relative to the DEF, so a run-time technology file
# is written beside it. A level that holds hardened blocks adds their LEFs.
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
for tag in L R SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef")
done
lefs+=("$platform/lef/fakeram7_64x256.lef" "$platform/lef/fakeram7_128x64.lef")
gds=()
for tag in L R SL; do
  gds+=("$platform/gds/asap7sc7p5t_28_${tag}_220121a.gds")
done
for block in ${HARDENED_BLOCKS:-}; do
  lefs+=("build/$block/$block.lef")
  gds+=("build/$block/final.gds")
done

"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" \
  --lef-files "${lefs[@]}" \
  --reference-dir "$build"

# KLayout would also read every LEF beside the DEF, and the top's floorplan
# leaves its copy of the partition's abstract there, a second tne_link.
sed -i 's|<lefdef>|<lefdef>\n   <read-lef-with-def>false</read-lef-with-def>|' "$build/klayout.lyt"

# ---------------------------------------------------------------- stream
# The SRAM models have no layout of their own, so their cells stay empty.
GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz \
  -rd design_name="$DESIGN" \
  -rd in_def="$build/final.def" \
  -rd in_files="${gds[*]}" \
  -rd seal_file="" \
  -rd out_file="$build/final.partial.gds" \
  -rd tech_file="$build/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"

mv "$build/final.partial.gds" "$build/final.gds"
