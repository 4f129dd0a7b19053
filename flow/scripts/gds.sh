#!/bin/sh
# GDS of the final DEF by KLayout, with the platform's layer map and every
# cell kept as an instance of its own GDS
set -e

objects=$RUN_DIR/objects
mkdir -p "$objects"

# The tech file's LEF paths count from the DEF's folder, or the vias are lost.
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$PLATFORM_DIR/KLayout/asap7.lyt" \
  --output "$objects/klayout.lyt" \
  --lef-files "$PLATFORM_DIR/lef/asap7_tech_1x_201209.lef" \
    "$PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
    "$PLATFORM_DIR/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
    $MACRO_LEFS \
  --reference-dir "$RUN_DIR"

# The fakeram macros have no layout and stay empty cells.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name="$DESIGN_NAME" \
  -rd in_def="$RUN_DIR/final.def" \
  -rd in_files="$GDS_INPUTS" \
  -rd seal_file="" \
  -rd out_file="$RUN_DIR/final.gds" \
  -rd tech_file="$objects/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
