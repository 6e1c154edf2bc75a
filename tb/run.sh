#!/usr/bin/env bash
# ==============================================================================
# run.sh
# Build the testbench once and run every test
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/bench
mkdir -p "$build/logs"

# Build
verilator --binary --timing -Wno-fatal -j 0 --top-module adonara_fed_tb \
    -Mdir "$build/obj" -o simulation \
    tests/models/*.sv rtl/*.sv -f tb/bench.f \
    > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "BUILD FAILED"; exit 1; }

# Runs as listed for sign-off
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[ ${#runs[@]} -gt 0 ] || { echo "no bench runs in design.json"; exit 1; }

failed=0
total_start=$(date +%s.%N)
printf '%-32s %-6s %10s %8s\n' run result "sim (us)" "wall (s)"
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log="$build/logs/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 300 "$build/obj/simulation" $plusargs +period_ns=0.909 > "$log" 2>&1
    code=$?
    wall=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$' "$log" | tail -1)
    simulated=$(sed -n 's/^run .* ended at \([0-9.]*\) us$/\1/p' "$log")
    if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && \
       ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e 'readmem file not found' "$log"; then
        result=pass
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    printf '%-32s %-6s %10s %8.2f\n' "$name" "$result" "${simulated:--}" "$wall"
    [ $result = pass ] || grep -m1 'BENCH FAIL' "$log" | sed 's/^/    /'
done
grep -h '^FIGURE ' "$build"/logs/*.log
echo "total wall time $(echo "$(date +%s.%N) - $total_start" | bc | cut -c1-6) s, $failed of ${#runs[@]} runs failed"
[ $failed -eq 0 ]
