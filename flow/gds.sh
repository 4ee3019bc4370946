#!/usr/bin/env bash
set -euo pipefail

final=$1
work=$2
mkdir -p "$work"
units=$(awk '/^UNITS DISTANCE MICRONS/ { print $4 }' "$final/nowra_qp.def")
die=$(awk -v units="$units" '/^DIEAREA/ { print ($7 - $3) / units }' "$final/nowra_qp.def")
klayout_tech=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
scripts=$klayout_tech/tech/scripts
sram_gds=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds

# KLAYOUT TECHNOLOGY
# LEF paths in the .lyt count from the DEF's folder, else the GDS loses its
# vias with only a warning.
$PYTHON_EXE "$FLOW_HOME/util/generate_klayout_tech.py" --template "$PLATFORM_DIR/sg13g2.lyt" \
    --output "$work/klayout.lyt" --lef-files "$TECH_LEF" "$SC_LEF" $ADDITIONAL_LEFS \
    --reference-dir "$final" --map-files "$PLATFORM_DIR/sg13g2.map"

# STREAM
# The SRAM views hold a few empty bit-cell frames (GDS_ALLOW_EMPTY).
cells="$PLATFORM_DIR/gds/sg13g2_stdcell.gds $PLATFORM_DIR/gds/sg13g2_io.gds $PLATFORM_DIR/gds/bondpad_70x70.gds"
cells="$cells $sram_gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds $sram_gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds"
cells="$cells $sram_gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds"
klayout -zz -rd design_name=nowra_qp -rd in_def="$final/nowra_qp.def" -rd in_files="$cells" \
    -rd seal_file="" -rd out_file="$work/streamed.gds" -rd tech_file="$work/klayout.lyt" \
    -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"

# SEAL RING
export PDK=ihp-sg13g2 KLAYOUT_PATH=$klayout_tech
klayout -n sg13g2 -zz -r "$scripts/sealring.py" -rd width="$die" -rd height="$die" \
    -rd input="$work/streamed.gds" -rd output="$work/sealed.gds"

# FILL
klayout -n sg13g2 -zz -r "$(dirname "$0")/fill.py" -rd input="$work/sealed.gds" -rd output="$final/nowra_qp.gds" $FILL_OPTIONS
