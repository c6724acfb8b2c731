#!/usr/bin/env bash
# Whole sign-off of every level

set -u
cd "$(dirname "$0")/.."

# Hold the clone's make lock for the whole run when no make above holds it,
# so that the makes below go on and no other make starts beside them. The
# wait lets the lock of a make that has just ended come free. Every process
# below inherits the lock's descriptor, so the lock stays held until the
# last of them ends, also when the driver is killed.
lock=$(pwd -P)/build/make.lock
if [ "${BUILD_LOCK:-}" != "$lock" ]; then
    mkdir -p build
    exec 9>> "$lock"
    if ! flock -w 3 9; then
        echo "another make is running in $(pwd -P) ($(cat "$lock" 2> /dev/null), lock $lock): wait until it ends"
        exit 1
    fi
    echo "sign-off driver process $$" > "$lock"
    export BUILD_LOCK=$lock
fi

all_levels="channel combiner channel_eco combiner_eco combiner_metal_eco combiner_base_eco channel_111 combiner_111 channel_rect combiner_rect channel_lp combiner_lp"
levels=$all_levels
only=""
record_option=""
dry_run=0
jobs=1
while [ $# -gt 0 ]; do
    case $1 in
        -n|--dry-run) dry_run=1 ;;
        --only) only=$2; shift ;;
        --levels) levels=$2; shift ;;
        --record) record_option=--record ;;
        --jobs) jobs=$2; shift ;;
        *) echo "usage: $0 [--dry-run] [--record] [--only GROUPS] [--levels 'NAME ...'] [--jobs N]"; exit 2 ;;
    esac
    shift
done

logs=build/make_signoff
mkdir -p $logs
summary=()
failures=0
opens=0

# Files that each level's sign-off reads, built by make
level_files() {
    case $1 in
        channel) echo "build/channel/final.def build/channel/channel.gds abstract-channel" ;;
        combiner) echo "build/combiner/final.def build/combiner/combiner.gds" ;;
        channel_eco) echo "build/channel_eco/final.def build/channel_eco/channel.gds abstract-channel-eco signoff/channel_eco.toml" ;;
        combiner_eco) echo "build/combiner_eco/final.def build/combiner_eco/combiner.gds signoff/combiner_eco.toml" ;;
        combiner_metal_eco) echo "build/combiner_metal_eco/final.def build/combiner_metal_eco/combiner.gds build/phase_reset/synth.v phase-reset-src signoff/combiner_metal_eco.toml" ;;
        combiner_base_eco) echo "build/combiner_base_eco/final.def build/combiner_base_eco/combiner.gds build/phase_reset/synth.v phase-reset-src signoff/combiner_base_eco.toml" ;;
        channel_111) echo "grade-src build/channel_111/final.def build/channel_111/channel.gds abstract-channel-111 signoff/channel_111.toml" ;;
        combiner_111) echo "grade-src build/combiner_111/final.def build/combiner_111/combiner.gds signoff/combiner_111.toml" ;;
        channel_rect) echo "build/channel_eco/final.def build/channel_eco/channel.gds abstract-channel-eco signoff/channel_rect.toml partition-views-rect" ;;
        combiner_rect) echo "phase-reset-src build/combiner_rect/final.def build/combiner_rect/combiner.gds signoff/combiner_rect.toml" ;;
        channel_lp) echo "lp-src build/channel_lp/final.def build/channel_lp/channel.gds abstract-channel-lp signoff/channel_lp.toml" ;;
        combiner_lp) echo "lp-src build/combiner_lp/final.def build/combiner_lp/combiner.gds signoff/combiner_lp.toml" ;;
        *) return 1 ;;
    esac
}

# Own checks that each level adds, as make targets. The checks of both
# levels come with the top level.
level_checks() {
    case $1 in
        channel) echo "scan-shift-channel" ;;
        combiner) echo "scan-shift-combiner xcheck flat-timing targets" ;;
        channel_eco) echo "scan-shift-channel-eco" ;;
        combiner_eco) echo "scan-shift-combiner-eco xcheck-eco flat-timing-eco targets-eco banned" ;;
        combiner_metal_eco) echo "scan-shift-combiner-metal-eco xcheck-metal-eco flat-timing-metal-eco targets-metal-eco banned-metal-eco xcheck-metal-eco-fault flat-timing-metal-eco-fault metal-eco-fault masks-metal-eco release-equivalence release-equivalence-fault" ;;
        combiner_base_eco) echo "scan-shift-combiner-base-eco xcheck-base-eco flat-timing-base-eco targets-base-eco banned-base-eco spare-cells-base-eco spare-connections-base-eco xcheck-base-eco-fault flat-timing-base-eco-fault spare-cells-base-eco-fault spare-connections-base-eco-fault base-eco-fault masks-base-eco base-equivalence base-equivalence-fault antenna-strict-base-eco antenna-strict-fault antenna-strict-metal-eco" ;;
        channel_111) echo "scan-shift-channel-111 bench-111 bench-phase-reset-111" ;;
        combiner_111) echo "scan-shift-combiner-111 scan-shift-111-fault xcheck-111 xcheck-111-fault flat-timing-111 flat-timing-111-fault path-classes-111 path-classes-111-fault clock-arrival-111 clock-arrival-111-fault targets-111 targets-111-fault banned-111 banned-111-fault spare-cells-111 spare-cells-111-fault spare-connections-111 spare-connections-111-fault sram-registers-111 sram-registers-111-fault macro-places-111 macro-places-111-fault partition-budgets-111 partition-budgets-111-fault antenna-strict-channel-111 antenna-strict-combiner-111 antenna-strict-111-fault equivalence-111 equivalence-111-fault" ;;
        channel_rect) echo "partition-views-rect partition-views-rect-fault" ;;
        combiner_rect) echo "scan-shift-combiner-rect scan-shift-combiner-rect-fault xcheck-rect xcheck-rect-fault flat-timing-rect flat-timing-rect-fault path-classes-rect path-classes-rect-fault partition-budgets-rect partition-budgets-rect-fault clock-arrival-rect clock-arrival-rect-fault targets-rect targets-rect-fault banned-rect banned-rect-fault spare-cells-rect spare-cells-rect-fault spare-connections-rect spare-connections-rect-fault sram-registers-rect sram-registers-rect-fault macro-places-rect macro-places-rect-fault antenna-strict-combiner-rect antenna-strict-combiner-rect-fault equivalence-rect equivalence-rect-fault" ;;
        channel_lp) echo "scan-shift-channel-lp bench-lp bench-lp-four-state bench-lp-netlist bank-overlap-phase-reset bank-overlap-lp bank-overlap-lp-fault" ;;
        combiner_lp) echo "scan-shift-combiner-lp scan-shift-lp-fault xcheck-lp xcheck-lp-fault flat-timing-lp flat-timing-lp-fault path-classes-lp path-classes-lp-fault clock-arrival-lp clock-arrival-lp-fault targets-lp targets-lp-fault banned-lp banned-lp-fault spare-cells-lp spare-cells-lp-fault spare-connections-lp spare-connections-lp-fault sram-registers-lp sram-registers-lp-fault macro-places-lp macro-places-lp-fault partition-budgets-lp partition-budgets-lp-fault reset-ties-lp reset-ties-lp-fault antenna-strict-channel-lp antenna-strict-combiner-lp antenna-strict-lp-fault equivalence-lp equivalence-lp-fault equivalence-lp-rtl equivalence-lp-rtl-fault" ;;
    esac
}

# Record one result line: name, verdict, key figure, seconds
record() {
    local line
    line=$(printf '%-30s %-5s %7s s  %s' "$1" "$2" "$3" "$4")
    summary+=("$line")
    echo "$line"
    if [ "$2" = OPEN ]; then
        opens=$((opens + 1))
    elif [ "$2" != PASS ]; then
        failures=$((failures + 1))
    fi
}

# Tell whether an own check is a listed miss: a row of signoff/pending whose
# key ends in the check's name
is_pending() {
    grep -q "^[^ ]*:$1[[:space:]]" signoff/pending 2>/dev/null
}

# Print the key figure of a step from its log, on one line
figure_of() {
    local name=$1 log=$2 folder
    case $name in
        build-*)
            folder=build/${name#build-}
            if [ -f $folder/final.summary.txt ]; then
                awk '$1 ~ /^(setup_wns|setup_func_slow_wns|hold_wns|hold_func_fast_wns)_ns$/ {printf "%s %s  ", $1, $2}' \
                    $folder/final.summary.txt
            fi ;;
        signoff-*)
            grep -h '^SIGNOFF ' "$log" | tail -1 | cut -d: -f1
            grep -o 'setup_slack_ns=[^ ]*\|hold_slack_ns=[^ ]*' "$log"
            grep '^FAIL ' "$log" | awk '{print $2}' | sed '1s/^/failed:/' ;;
        scan-shift-*)
            grep -h '^scan chain trace' "$log" | sed 's/^scan chain trace: //; s/, written to.*//' ;;
        equivalence-lp-rtl-fault)
            echo "$(grep -c ', as it must$' "$log") of 4 proofs failed as they must" ;;
        *-fault)
            grep -h '^FAIL\|^XCHECK FAIL\|^FLOW CHECK FAIL' "$log" | head -1 | cut -c1-90 | sed 's/^/caught /' ;;
        reset-ties-*)
            grep -h '^reset_input_' "$log" | sort -k2 -n | tail -1 | awk '{sub(/^reset_input_/, "", $1); sub(/_ns$/, "", $1); print "latest " $1 " " $2 " ns"}' ;;
        masks-*)
            grep -h '^masks changed' "$log" ;;
        release-equivalence|base-equivalence|equivalence-111|equivalence-rect|equivalence-lp|equivalence-lp-rtl)
            grep -ho 'Verdict: [A-Z-]*' "$log" | tail -1 ;;
        antenna-strict-*)
            grep -h '^strict antenna check' "$log" | tail -1 ;;
        spare-cells-*|spare-connections-*)
            grep -h '^PASS spare\|^FAIL spare' "$log" | tail -1 ;;
        xcheck*)
            grep -h '^XCHECK' "$log" | tail -1
            grep -h '^phase_data: ' "$log" | sed 's/^phase_data: /phase_data /; s/ before the first word at cycle [0-9]*//' ;;
        clock-arrival-*)
            grep -h '^offset' "$log" ;;
        sram-registers-*|macro-places-*|partition-budgets-*)
            grep -h '^SRAM REGISTERS\|^MACRO PLACES\|^PARTITION BUDGETS' "$log" | cut -c1-80 ;;
        flat-timing*)
            grep -h '^\(setup\|hold\) at the [a-z]* corner: worst' "$log" | sed 's/ at the [a-z]* corner: worst slack/ WNS/; s/, total.*//'
            grep -h '^\(recovery\|removal\) at the [a-z]* corner: phase_data' "$log" \
                | sed 's/ at the [a-z]* corner: phase_data worst slack/ phase_data/; s/ ns, other core reset pins / other /; s/ ns (.*//' ;;
        targets*)
            grep -h '^TARGETS' "$log" | tail -1 ;;
        banned*)
            grep -h 'banned cells' "$log" | sed 's/ banned cells:/:/' ;;
    esac | tr '\n' ' ' | sed 's/  */ /g; s/ $//'
}

# Run one step into its own log, then record its verdict and figure
run_step() {
    local name=$1 log=$logs/$1.log start seconds status figure
    shift
    echo "$name: $*"
    if [ $dry_run = 1 ]; then
        record "$name" DRY - "not run"
        return 0
    fi
    start=$(date +%s)
    "$@" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    figure=$(figure_of $name $log)
    if [ $status = 0 ]; then
        record "$name" PASS $seconds "$figure"
    else
        if is_pending "$name"; then
            record "$name" OPEN $seconds "${figure:-$(tail -1 $log | cut -c1-100)} (listed in signoff/pending)"
        else
            record "$name" FAIL $seconds "${figure:-$(tail -1 $log | cut -c1-100)} (exit $status, $log)"
        fi
    fi
    return $status
}

# Judge a sign-off run by its verdict line and its report. With --only, the
# run is partial and a PARTIAL verdict is the most that it can give.
signoff_level() {
    local name=$1 out=build/signoff/$1 verdict
    signoff run signoff/$name.toml --out $out ${only:+--only $only} $record_option || return $?
    verdict=$(grep '^SIGNOFF ' "$logs/signoff-$name.log" | tail -1 | awk '{print $2}')
    if [ ! -s $out/report.json ]; then
        echo "FAIL report: $out/report.json is missing"
        return 1
    fi
    if [ "$verdict" = PASS ] || { [ -n "$only" ] && [ "$verdict" = PARTIAL ]; }; then
        return 0
    fi
    echo "FAIL verdict: SIGNOFF ${verdict:-missing}"
    return 1
}

# Build every level to GDS, the partition first
declare -A built
parallel=()
for level in $levels; do
    files=$(level_files $level) || { record "build-$level" FAIL 0 "unknown level"; continue; }
    if run_step build-$level make $files; then
        built[$level]=1
    fi
done

# Build the hand-off views of every level
if [ "$levels" = "$all_levels" ]; then
    run_step build-views make views views-eco views-metal-eco views-base-eco views-111 views-rect views-lp
fi

# Sign off each level, in order or with --jobs several at once, and none on
# a level whose build failed, since its files would be those of an earlier
# build
# With --jobs, the partitions go first, because a top's LVS takes a
# partition's GDS as clean only once its own sign-off has passed
ordered=$(for level in $levels; do case $level in channel*) echo $level ;; esac; done)
ordered="$ordered $(for level in $levels; do case $level in channel*) ;; *) echo $level ;; esac; done)"
partitions_running=0
for level in $ordered; do
    case $level in
        channel*) partitions_running=1 ;;
        *)
            if [ $partitions_running = 1 ]; then
                wait
                partitions_running=0
            fi ;;
    esac
    if [ -z "${built[$level]:-}" ] && [ $dry_run = 0 ]; then
        record "signoff-$level" FAIL 0 "not run: the build of $level failed"
        continue
    fi
    echo "signoff run signoff/$level.toml --out build/signoff/$level ${only:+--only $only} $record_option"
    if [ $jobs -le 1 ] || [ $dry_run = 1 ]; then
        run_step signoff-$level signoff_level $level
        continue
    fi

    # With --jobs, run up to that many levels at once, each in a subshell
    # that leaves its summary line in a file, read back in level order
    while [ $(jobs -rp | wc -l) -ge $jobs ]; do
        wait -n
    done
    rm -f $logs/signoff-$level.summary
    (
        summary=()
        run_step signoff-$level signoff_level $level > /dev/null
        printf '%s\n' "${summary[@]}" > $logs/signoff-$level.summary
    ) &
    parallel+=(signoff-$level)
done
wait
for name in ${parallel[@]+"${parallel[@]}"}; do
    line=$(cat $logs/$name.summary 2>/dev/null)
    verdict=$(echo "$line" | awk '{print $2}')
    if [ -z "$line" ]; then
        line=$(printf '%-30s %-5s %7s s  %s' "$name" FAIL 0 "no summary left by the run")
        verdict=FAIL
    fi
    summary+=("$line")
    echo "$line"
    if [ "$verdict" = OPEN ]; then
        opens=$((opens + 1))
    elif [ "$verdict" != PASS ]; then
        failures=$((failures + 1))
    fi
done

# Own checks of each level
for level in $levels; do
    for check in $(level_checks $level); do
        run_step $check make $check
    done
done

echo
echo "Summary"
printf '%s\n' "${summary[@]}"
if [ $dry_run = 1 ]; then
    echo "dry run: nothing was run"
    exit 0
fi
if [ $failures -gt 0 ]; then
    echo "MAKE SIGNOFF FAIL: $failures of ${#summary[@]} steps failed or did not run"
    exit 1
fi
if [ $opens -gt 0 ]; then
    echo "MAKE SIGNOFF OPEN: ${#summary[@]} steps, $opens listed in signoff/pending${only:+, sign-off partial (--only $only)}"
    exit 0
fi
echo "MAKE SIGNOFF PASS: ${#summary[@]} steps${only:+, sign-off partial (--only $only)}"
