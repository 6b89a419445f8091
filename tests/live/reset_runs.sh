#!/bin/bash
bench=$1
folder=$2
jobs=${3:-1}
grades="1.0666 1.25"
skews="none cam_run_late cam_run_early in_valid_early pad_pending_early cam_up_seen_late"
traffics="idle open queued writing"
phases=$(seq 0 50 1200)

# a missing bench exits 2, which tells it from a run that failed
if [ ! -x "$bench" ]; then
    echo "no bench at $bench"
    exit 2
fi
mkdir -p "$folder"
rm -f "$folder"/*.log "$folder"/*.code

for grade in $grades; do
    for skew in $skews; do
        for traffic in $traffics; do
            for phase in $phases; do
                echo "$grade $skew $traffic $phase"
            done
        done
    done
done | xargs -P "$jobs" -L 1 sh -c \
    'log="$0/$2_$3_$4_$5.log"; "$1" +core_ns=$2 +skew=$3 +traffic=$4 +phase_ps=$5 > "$log" 2>&1; echo $? > "${log%.log}.code"' \
    "$folder" "$bench"

# a run passes only when it exits 0 and its last line is BENCH PASS
passed() {
    local log=$1
    local last
    [ -f "$log" ] && [ "$(cat "${log%.log}.code" 2>/dev/null)" = 0 ] || return 1
    last=$(grep -v -e '^- ' -e '^FIGURE ' "$log" | grep -v '^\s*$' | tail -n 1)
    [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"
}

runs=0
failed=0
echo "each phase from 0 to 1200 ps: . passed, a digit the LIVE_ERROR pulses after the reset, x another failure"
printf '%-8s %-18s %-32s %-32s %-32s %-32s\n' core_ns skew $traffics
for grade in $grades; do
    for skew in $skews; do
        row=$(printf '%-8s %-18s' "$grade" "$skew")
        for traffic in $traffics; do
            pattern=""
            passes=0
            for phase in $phases; do
                log="$folder/${grade}_${skew}_${traffic}_${phase}.log"
                runs=$((runs + 1))
                if passed "$log"; then
                    pattern+="."
                    passes=$((passes + 1))
                else
                    failed=$((failed + 1))
                    pulses=$(sed -n 's/^FIGURE live_errors_after //p' "$log" 2>/dev/null)
                    if [ -n "$pulses" ] && [ "$pulses" -gt 0 ]; then
                        pattern+=$((pulses > 9 ? 9 : pulses))
                    else
                        pattern+="x"
                    fi
                fi
            done
            row+=$(printf ' %-32s' "$pattern $passes/$(echo $phases | wc -w)")
        done
        echo "$row"
    done
done
echo "$((runs - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
