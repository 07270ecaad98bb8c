#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# flat_timing.sh : flat timing sessions and report per corner
# ---------------------------------------------------------------------------
set -uo pipefail

out=${1:?usage: flat_timing.sh OUT_DIR}
: "${FLAT_DESIGN:?}" "${FLAT_SDC_DIR:?}" "${FLAT_NETLISTS:?}" "${FLAT_TOP_SPEF:?}"
corners=${FLAT_CORNERS:-slow_1p08V_125C fast_1p32V_m40C}
modes=${FLAT_MODES:?}
threads=${THREADS:-4}
timeout=${FLAT_TIMEOUT:-3600}
export FLAT_CLOCK=${FLAT_CLOCK:-core_clk}
export FLAT_CLOCK_MODE=${FLAT_CLOCK_MODE:-func}
export MACRO_LIBS=${MACRO_LIBS:-}
export TMPDIR=${TMPDIR:-/tmp}

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------
# One session a corner and mode: the sign-off SDC helper keeps state per
# port that a second mode in the same session would trip over.
session() {
    local corner=$1 mode=$2 start=$SECONDS
    local base=$out/$corner/$mode
    rm -f "$base.fig" "$base.rc" "$base.seconds"
    CORNER=$corner MODE=$mode FLAT_SDC=$FLAT_SDC_DIR/$mode.sdc FLAT_FIGURES=$base.fig THREADS=1 \
        FLAT_JUDGE_INSERTION=$([[ $corner == slow* ]] && echo 1 || echo 0) \
        timeout "$timeout" sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$base.log" 2>&1
    echo $? > "$base.rc"
    echo $((SECONDS - start)) > "$base.seconds"
}

for corner in $corners; do
    mkdir -p "$out/$corner"
done
for corner in $corners; do
    for mode in $modes; do
        while (( $(jobs -rp | wc -l) >= threads )); do
            wait -n
        done
        session "$corner" "$mode" &
    done
done
wait

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
# The exit status is 1 when an item fails, and 2 when a mode could not be
# timed at all (a missing view, no link, a short annotation, a time-out).
status=0
for corner in $corners; do
    report=$out/flat_timing_$corner.rpt
    failed=0
    broken=0
    {
        echo "$FLAT_DESIGN flat, $corner"
        for mode in $modes; do
            base=$out/$corner/$mode
            if [[ $(cat "$base.rc" 2>/dev/null) != 0 || $(tail -n 1 "$base.fig" 2>/dev/null) != complete ]]; then
                reason=$(grep -m 1 -E '^Error' "$base.log" || tail -n 1 "$base.log")
                [[ $(cat "$base.rc" 2>/dev/null) == 124 ]] && reason="no result within $timeout s"
                printf '%-8s not timed: %s ERROR\n' "$mode" "$reason"
                broken=1
                continue
            fi
            if grep -v -x complete "$base.fig" | grep -q -v -E ' (PASS|FAIL|INFO)$'; then
                printf '%-8s unparsed figures in %s ERROR\n' "$mode" "$base.fig"
                broken=1
                continue
            fi
            grep -v -x complete "$base.fig"
            printf '%-8s session of %s s INFO\n' "$mode" "$(cat "$base.seconds")"
        done
    } > "$report"
    failed=$(grep -c -E ' (FAIL|ERROR)$' "$report")
    if (( broken )); then
        echo "result   not timed in every mode ERROR" >> "$report"
        status=2
    elif (( failed )); then
        echo "result   $failed items fail FAIL" >> "$report"
        (( status == 2 )) || status=1
    else
        echo "result   every item passes PASS" >> "$report"
    fi
    cat "$report"
done
exit $status
