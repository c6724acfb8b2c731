#!/bin/sh
# Equivalence of two RTL releases
set -eu

# Take JOB WORK_DIR STAND_IN BLACKBOXES GOLDEN REVISED SOURCES.. GOLDEN and
# REVISED are the source folders of the two releases and SOURCES the files
# below them. BLACKBOXES names the modules compared at their pins.
# STAND_IN is a Verilog model of the SRAM macro that both releases take,
# whose core sram_macro_core stays a black box, or - for the library's
# macro. The checker proves a netlist equal to a reference, so the revised
# sources are synthesized, and that netlist is proved equal to the revised
# sources first and to the golden ones next. The checker refuses paths
# through links and inputs in its working folder, so it runs in the real
# folder of WORK_DIR with its inputs in WORK_DIR/in.
job=$(realpath "$1")
work=$(realpath -m "$2")
stand_in=$3
blackboxes=$4
golden=$5
revised=$6
shift 6
top=$(sed -n "s/^verilog_design1_top: '\(.*\)'/\1/p" "$job")
platform=$FLOW_HOME/platforms/ihp-sg13g2/lib

rm -rf "$work"
mkdir -p "$work/in"
cp "$platform/sg13g2_stdcell_slow_1p08V_125C.lib" "$work/in/cells.lib"
cp "$platform/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib" "$work/in/sram.lib"

# Read the macro from the library, or from the stand-in around its core
options="--lib $work/in/cells.lib"
model=""
if [ "$stand_in" = - ]; then
    options="$options --lib $work/in/sram.lib"
    echo "the SRAM macro is the library's black box"
else
    cp "$stand_in" "$work/in/stand_in.v"
    model=$work/in/stand_in.v
    options="$options --blackbox sram_macro_core"
    echo "the SRAM macro is $stand_in around the black box sram_macro_core"
fi
for box in $blackboxes; do
    options="$options --blackbox $box"
done

# Write both references, then synthesize the revised sources
for release in golden revised; do
    if [ $release = golden ]; then folder=$golden; else folder=$revised; fi
    echo "writing the reference of $top from $folder"
    files=$(for file in "$@"; do printf '%s ' "$folder/$file"; done)
    gatesyn ref --top "$top" $options --findings "$work/in/${release}_findings.txt" -o "$work/in/$release.v" \
        $model $files > "$work/${release}_ref.log" 2>&1 || { tail -20 "$work/${release}_ref.log"; exit 1; }
done
echo "synthesizing $top from $revised"
files=$(for file in "$@"; do printf '%s ' "$revised/$file"; done)
gatesyn --top "$top" $options --registers keep --same-polarity --stages "$work/in/stages" -o "$work/in/revised_net.v" \
    $model $files > "$work/synthesis.log" 2>&1 || { tail -20 "$work/synthesis.log"; exit 1; }

# Run one proof and print its verdict and the points that differ
prove() {
    status=0
    eqcheck --config "$1.yaml" > "$1.log" 2>&1 || status=$?
    grep -E "Verdict|diagnosis: points" "$1.log" || true
    if [ -f "$1.json" ]; then
        python3 - "$1.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
comparison = report.get("comparison", {})
print(f"compare points: {comparison.get('compare_points_compared')} of {comparison.get('compare_points_comparable')}"
      + f", wall {report['resources']['wall_s']:.1f} s")
for difference in comparison.get("differences", []):
    print(f"differs: {difference['golden']}")
if comparison.get("differences_truncated"):
    print("differs: more points than the report lists")
PY
    fi
    return $status
}

cd "$work"
sed -e "s|in/golden\.v|in/revised.v|g; s|^report_json: .*|report_json: 'revised.json'|; s|^log_file: .*|log_file: 'revised_eqcheck.log'|" \
    "$job" > revised.yaml
sed -e "s|^report_json: .*|report_json: 'golden.json'|; s|^log_file: .*|log_file: 'golden_eqcheck.log'|" "$job" > golden.yaml
echo "proving the synthesized netlist equal to the sources in $revised"
if ! prove revised; then
    echo "the netlist of $revised differs from its sources, so the releases are not compared"
    exit 2
fi
echo "proving the synthesized netlist equal to the sources in $golden"
prove golden
