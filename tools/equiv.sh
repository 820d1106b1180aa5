#!/usr/bin/env bash
# ----------------------------------------------------------------------
# equiv.sh    eqcheck job of a netlist against the RTL
# ----------------------------------------------------------------------

set -euo pipefail

: "${EQUIV_DIR:?}" "${EQUIV_NETLIST:?}" "${EQUIV_STAGES:?}" "${RTL_FILES:?}"
: "${TOP:=echinus_dcu}" "${LAG_SECTIONS:=3}" "${THREADS:=4}"
: "${EQUIV_SCAN:=0}" "${EQUIV_BUDGET_S:=3600}"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
)

# eqcheck refuses paths through a link and inputs in its own folder, so
# the job runs in the resolved folder with its inputs in in/.
mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")
netlist=$(realpath "$EQUIV_NETLIST")
stages=$(realpath "$EQUIV_STAGES")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Reference
ref_flags=()
if [ "$EQUIV_SCAN" = 1 ]; then
    ref_flags+=(--remove-port scan_out)
fi
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
# shellcheck disable=SC2086
gatesyn ref --top "$TOP" -G "LAG_SECTIONS=$LAG_SECTIONS" "${lib_flags[@]}" "${ref_flags[@]}" \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" $RTL_FILES

# Candidate
# Stitched chains drive scan_out, which the RTL ties low: the copy that
# is compared has the port removed, with scan_en held at 0 below.
if [ "$EQUIV_SCAN" = 1 ]; then
    yosys -q -p "read_liberty -lib ${libs[*]}; read_verilog $netlist; hierarchy -top $TOP; delete -port $TOP/scan_out; write_verilog -noattr $work/in/netlist.v"
else
    cp "$netlist" "$work/in/netlist.v"
fi
cp -r "$stages" "$work/in/stages"

# Job
quoted_libs=$(printf "'%s', " "${libs[@]}")
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$TOP'"
    echo "verilog_design2_top: '$TOP'"
    echo "liberty_files: [${quoted_libs%, }]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['core_clk', 'hclk']"
    # Two clocks: glitches and crossings are left to the crossing check.
    echo "control_rule: off"
    if [ "$EQUIV_SCAN" = 1 ]; then
        echo "constants: {scan_en: 0}"
    fi
    echo "hints: ['in/stages']"
    echo "threads: $THREADS"
    echo "budget_wall_s: $EQUIV_BUDGET_S"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
exec eqcheck --config job.yaml
