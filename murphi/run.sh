#!/bin/sh
# Run from the repository root.
set -u

out=build/murphi
mkdir -p "$out"

passed=0
failed=0

check() {
    model=$1
    log=$out/$model.log
    if ! rumur --threads 4 --output "$out/$model.c" "murphi/$model.m" >"$out/$model.rumur.log" 2>&1; then
        echo "$model: rumur failed, see $out/$model.rumur.log"
        failed=$((failed + 1))
        return
    fi
    if ! cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread >"$out/$model.cc.log" 2>&1; then
        echo "$model: compile failed, see $out/$model.cc.log"
        failed=$((failed + 1))
        return
    fi

    start=$(date +%s)
    timeout 300 "$out/$model" >"$log" 2>&1
    rc=$?
    seconds=$(($(date +%s) - start))
    states=$(grep -E 'states, .* rules fired' "$log" | sed 's/^[[:space:]]*//')

    if [ "$rc" -eq 124 ]; then
        echo "$model: timed out after 300 s"
        failed=$((failed + 1))
    elif [ "$rc" -eq 0 ] && grep -q 'No error found' "$log"; then
        echo "$model: pass in ${seconds} s, $states"
        passed=$((passed + 1))
    else
        echo "$model: FAIL (exit $rc), see $log"
        grep -E 'failed|deadlock|rror' "$log" | head -3
        failed=$((failed + 1))
    fi
}

check crossbar
check band

echo "murphi: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
