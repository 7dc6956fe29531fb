#!/bin/bash
# GDS stream-out
set -euo pipefail

out=$1
design=$2
platform=$FLOW_HOME/platforms/asap7

# Collect the abstracts and layouts of the cells and macros
lefs="$platform/lef/asap7_tech_1x_201209.lef"
layouts=""
for flavour in R L SL; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef"
  layouts="$layouts $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds"
done
lefs="$lefs ${MACRO_LEFS:-}"
layouts="$layouts ${MACRO_GDS:-}"

# Write the layer technology with LEF paths counted from the DEF's folder,
# because KLayout drops the vias of LEFs that it can't find
echo "gds: technology file"
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$out/klayout.lyt" --lef-files $lefs --reference-dir "$out"

# Merge the cell layouts into the routed DEF
# The SRAM abstracts have no layout in the kit, so their cells stay empty.
echo "gds: merging $design"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$design" -rd in_def="$out/final.def" \
  -rd in_files="$layouts" -rd seal_file="" -rd out_file="$out/final.gds" \
  -rd tech_file="$out/klayout.lyt" -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
echo "gds: wrote $out/final.gds"
