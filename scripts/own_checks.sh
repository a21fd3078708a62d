#!/usr/bin/env bash
# The project's own checks on the final database, after the sign-off command
#
#   scripts/own_checks.sh run FOLDER      bring the checks in FOLDER up to date, then judge them
#   scripts/own_checks.sh judge FOLDER    judge the logs and exit codes in FOLDER
#
# run keeps a complete earlier run whose inputs (the final database, netlists,
# SPEF and GDS, and the scripts, constraints and bench they use) hash as now, and
# otherwise runs every check again into an emptied FOLDER. A check that fails
# is accepted only where signoff/pending has a row for it and every FAIL line
# of its log names that row's item. PENDING overrides the pending file.
set -uo pipefail

command=${1:?usage: own_checks.sh run|judge FOLDER}
folder=${2:?usage: own_checks.sh run|judge FOLDER}
pending=${PENDING:-signoff/pending}
threads=${OWN_CHECK_THREADS:-3}

# check, its pending row (- for none), and the FAIL lines that row covers
checks=(
    "clock-report   clock_skew    ^clock: FAIL slow: skew [0-9.]+ ns over [0-9.]+ ns$"
    "signal-layers  -             -"
    "utilization    utilization   ^utilization: FAIL cells and SRAMs over the core"
    "scan-flush     -             -"
    "reset-x        -             -"
    "bist-final     -             -"
    "power-final    power_ratios  ^power: FAIL ((standard-cell idle ratio|quarter-load core ratio) [0-9.]+% over [0-9.]+%(; |$))+$"
    "power-bist     -             -"
    "ir-125         -             -"
    "top-metal-drc  -             -"
)

run_check() {
    local target=$1
    make --no-print-directory -j 3 "$target" ANALYSIS="$folder" ANALYSIS_THREADS="$threads" \
        GATESIM_BUILD="$folder/gls" GATESIM_JOBS="$threads" > "$folder/$target.out" 2>&1
    echo $? > "$folder/$target.status"
}

# what the checks read, hashed by content
inputs_hash() {
    local build=${BUILD:-build/kinsale}
    local files=("$build"/final/*.odb "$build"/final/*.v "$build"/final/*.spef "$build"/synth/*.v)
    # the views stage's GDS, which top-metal-drc reads, once it is there
    local gds=("$build"/final/*.gds)
    [[ -e ${gds[0]} ]] && files+=("${gds[@]}")
    files+=($(git ls-files scripts constraints tb design.json flow/settings.tcl flow/config.mk \
        flow/analysis.mk flow/checks.mk flow/power.mk | grep -vx scripts/own_checks.sh))
    sha256sum "${files[@]}" | sha256sum | cut -d' ' -f1
}

run_all() {
    local hash
    hash=$(inputs_hash) || { echo "own-checks: FAIL inputs missing"; return 1; }
    if [[ -f $folder/complete.txt && $(< "$folder/complete.txt") == "$hash" ]]; then
        echo "own-checks: results in $folder were made on the same inputs ($(stat -c %y "$folder/complete.txt" | cut -c1-16)), not run again"
        return 0
    fi
    rm -rf "$folder"
    mkdir -p "$folder"

    # The gate-level checks share one set of kit models, built first. power-bist
    # reads bist-final's activity and ir-125 power-final's figures.
    # top-metal-drc reads the views stage's GDS, which can still be in the
    # making when the checks start on the final database: it fails on a GDS
    # that is not newer than the final database, and a run that began before
    # the GDS was there is not kept, since the inputs' hash then changes.
    make --no-print-directory gatesim-models GATESIM_BUILD="$folder/gls" > "$folder/gatesim-models.log" 2>&1 ||
        echo "own-checks: kit models for the gate-level checks failed, see $folder/gatesim-models.log"
    local first=(clock-report signal-layers utilization scan-flush reset-x bist-final power-final)
    for target in "${first[@]}"; do
        run_check "$target" &
    done
    wait
    for target in power-bist ir-125 top-metal-drc; do
        run_check "$target" &
    done
    wait

    # the inputs must not have changed while the checks read them
    if [[ $(inputs_hash) == "$hash" ]]; then
        echo "$hash" > "$folder/complete.txt"
    else
        echo "own-checks: the inputs changed during the run, so it is not kept"
    fi
}

judge() {
    local failed=0
    local entry target key pattern status
    for entry in "${checks[@]}"; do
        read -r target key pattern <<< "$entry"
        if [[ ! -f $folder/$target.status || ! -f $folder/$target.out ]]; then
            echo "own-checks: FAIL $target: not run (no log or exit code in $folder)"
            failed=1
            continue
        fi
        status=$(< "$folder/$target.status")
        if [[ $status == 0 ]]; then
            echo "own-checks: PASS $target"
            continue
        fi

        # a miss is open only where its row exists and names every FAIL line
        local fails
        fails=$(grep -E ': FAIL' "$folder/$target.out" | grep -vE '^(make|own-checks)')
        if [[ $key == - ]]; then
            echo "own-checks: FAIL $target (exit $status, no pending row)"
            failed=1
        elif ! grep -qE "^$key( |$)" "$pending"; then
            echo "own-checks: FAIL $target (exit $status, no row $key in $pending)"
            failed=1
        elif [[ -z $fails ]] || grep -vqE "$pattern" <<< "$fails"; then
            echo "own-checks: FAIL $target (exit $status, a failure that row $key does not cover)"
            failed=1
        else
            echo "own-checks: OPEN $target (pending row $key)"
        fi
        [[ -n $fails ]] && sed 's/^/    /' <<< "$fails" | head -5
    done
    if [[ $failed -ne 0 ]]; then
        echo "own-checks: FAIL"
        return 1
    fi
    echo "own-checks: PASS (open items are pending)"
}

case $command in
    run)   run_all || exit 1; judge ;;
    judge) judge ;;
    *)     echo "usage: own_checks.sh run|judge FOLDER" >&2; exit 2 ;;
esac
