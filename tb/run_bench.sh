#!/usr/bin/env bash
# Top-level bench runs on Verilator

set -euo pipefail

cd "$(dirname "$0")/.."
build=${BUILD:-build/tb/bench}
jobs=${JOBS:-3}
mkdir -p "$build"

# Take sources and runs from the design file when it exists
design=designs/csi_top.json
if [ -f "$design" ]; then
    mapfile -t sources < <(python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print("\n".join(d["files"]))' "$design")
    mapfile -t bench < <(python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print("\n".join(d["bench"]["files"]))' "$design")

    # Add the macro and cell models that signoff takes from its configuration
    sources+=(rtl/fake*.sv tests/models/ICGx1_ASAP7_75t_R.sv "${bench[@]}")
    mapfile -t runs < <(python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print("\n".join(d["bench"]["plusargs"]))' "$design")
    echo "run_bench: sources and runs from $design"
else
    sources=(rtl/csi_tile_pkg.sv $(ls rtl/*.sv | grep -v csi_tile_pkg.sv) tests/models/ICGx1_ASAP7_75t_R.sv tb/csi_top_tb.sv)
    runs=(
        "+test=workload"
        "+test=report_stall"
        "+test=resets"
        "+test=reset_cycles"
        "+test=config_writes"
        "+test=extremes"
        "+test=line_of_sight"
        "+test=skip_edge"
    )
    echo "run_bench: no $design yet, using rtl/*.sv and the runs in this script"
fi
if [ $# -gt 0 ]; then
    runs=("$@")
fi

# Build the bench
echo "run_bench: building ${#sources[@]} files"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j "$jobs" \
    --top-module csi_top_tb -Mdir "$build/obj" -o csi_top_tb "${sources[@]}" > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; echo "run_bench: FAIL build"; exit 1; }

# Run every entry from the project root, as the signoff bench does
failed=0
total=0
for index in "${!runs[@]}"; do
    args=${runs[$index]}
    log="$build/run$index.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/csi_top_tb" $args +period_ns=1 > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    last=$(grep -v '^- ' "$log" | tail -1)
    grep '^FIGURE' "$log" | sed 's/^/    /' || true
    if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        printf 'run_bench: PASS %-50s %6.1f s\n' "$args" "$seconds"
    else
        failed=$((failed + 1))
        printf 'run_bench: FAIL %-50s %6.1f s (%s)\n' "$args" "$seconds" "$log"
        grep 'BENCH FAIL' "$log" | head -5 | sed 's/^/    /'
    fi
done

printf 'run_bench: %d run(s), %d failed, %.1f s of simulation\n' "${#runs[@]}" "$failed" "$total"
[ "$failed" -eq 0 ]
