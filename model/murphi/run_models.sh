#!/usr/bin/env bash
# =============================================================================
# run_models.sh     Build and check the Murphi models
# =============================================================================

set -u

source_dir=$(cd "$(dirname "$0")" && pwd)
root_dir=$(cd "$source_dir/../.." && pwd)
build_dir=$root_dir/build/model

models="block_fetch ancestor_cache"
threads=4
time_limit=300

# Tools
for tool in rumur cc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "run_models: $tool not found" >&2
        exit 2
    fi
done

mkdir -p "$build_dir" || exit 2

failures=0

for model in $models; do
    source=$source_dir/$model.m
    code=$build_dir/$model.c
    binary=$build_dir/$model
    log=$build_dir/$model.log

    # Generate
    if ! rumur --threads "$threads" --output "$code" "$source" > "$log" 2>&1; then
        printf '%-16s FAIL  rumur error, see %s\n' "$model" "$log"
        failures=$((failures + 1))
        continue
    fi

    # Compile
    if ! cc -O2 -mcx16 -o "$binary" "$code" -lpthread >> "$log" 2>&1; then
        printf '%-16s FAIL  compile error, see %s\n' "$model" "$log"
        failures=$((failures + 1))
        continue
    fi

    # Check
    start=$(date +%s)
    timeout "$time_limit" "$binary" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))

    summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 \
              | sed -E 's/^[[:space:]]*([0-9]+) states, ([0-9]+) rules fired.*/\1 states, \2 rules/')

    if [ "$status" -eq 124 ]; then
        printf '%-16s FAIL  time-out after %d s\n' "$model" "$time_limit"
        failures=$((failures + 1))
    elif [ "$status" -eq 0 ] && grep -q 'No error found' "$log" && [ -n "$summary" ]; then
        printf '%-16s PASS  %s, %d s\n' "$model" "$summary" "$seconds"
    else
        # first line that names the error
        reason=$(grep -E -A 2 'error trace for the error|liveness property' "$log" \
                 | grep -v -E '^[[:space:]]*$|error trace for the error|^--$' | head -n 1 \
                 | sed -E 's/^[[:space:]]+//')
        printf '%-16s FAIL  %s (exit %d), see %s\n' "$model" "${reason:-no result}" "$status" "$log"
        failures=$((failures + 1))
    fi
done

[ "$failures" -eq 0 ]
