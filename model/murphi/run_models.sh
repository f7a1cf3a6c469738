#!/usr/bin/env bash
# =============================================================================
# run_models.sh     Build and check the Murphi models
# =============================================================================

set -u

source_dir=$(cd "$(dirname "$0")" && pwd)
root_dir=$(cd "$source_dir/../.." && pwd)
build_dir=${MODEL_BUILD_DIR:-$root_dir/build/model}

# Each run is a name, its model and the constant it sets to true (or -).
# A run whose name ends in _bad must find an error.
runs="block_fetch:block_fetch:-
ancestor_cache:ancestor_cache:-
block_fetch_two_lane:block_fetch_two_lane:-
block_fetch_two_lane_drain:block_fetch_two_lane:DRAIN_RUN
ancestor_cache_two_lane:ancestor_cache_two_lane:-
two_lane_unpin_bad:block_fetch_two_lane:UNPIN_ONE_A_CYCLE
two_lane_beat_force_bad:block_fetch_two_lane:SKIP_BEAT_FORCE
two_lane_present_bad:ancestor_cache_two_lane:SKIP_PRESENT_CHECK
two_lane_split_write_bad:ancestor_cache_two_lane:SPLIT_DATA_WRITE
two_lane_forward_bad:ancestor_cache_two_lane:SKIP_FORWARD"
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

for run in $runs; do
    model=${run%%:*}
    rest=${run#*:}
    file=${rest%%:*}
    setting=${rest#*:}
    source=$source_dir/$file.m
    code=$build_dir/$model.c
    binary=$build_dir/$model
    log=$build_dir/$model.log

    # Setting
    if [ "$setting" != "-" ]; then
        source=$build_dir/$model.m
        if ! sed -E "s/^( *$setting *: *)false;/\1true;/" "$source_dir/$file.m" > "$source" \
           || ! grep -q -E "^ *$setting *: *true;" "$source"; then
            printf '%-24s FAIL  no constant %s in %s.m\n' "$model" "$setting" "$file"
            failures=$((failures + 1))
            continue
        fi
    fi

    # Generate
    if ! rumur --threads "$threads" --output "$code" "$source" > "$log" 2>&1; then
        printf '%-24s FAIL  rumur error, see %s\n' "$model" "$log"
        failures=$((failures + 1))
        continue
    fi

    # Compile
    if ! cc -O2 -mcx16 -o "$binary" "$code" -lpthread >> "$log" 2>&1; then
        printf '%-24s FAIL  compile error, see %s\n' "$model" "$log"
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

    reason=$(grep -E -A 2 'error trace for the error|liveness property' "$log" \
             | grep -v -E '^[[:space:]]*$|error trace for the error|^--$' | head -n 1 \
             | sed -E 's/^[[:space:]]+//')

    if [ "$status" -eq 124 ]; then
        printf '%-24s FAIL  time-out after %d s\n' "$model" "$time_limit"
        failures=$((failures + 1))
    elif [ "${model%_bad}" != "$model" ]; then
        # The seeded fault must be caught by a check, not by a crash
        if [ "$status" -ne 0 ] && [ -n "$reason" ] && [ -n "$summary" ]; then
            printf '%-24s PASS  found: %s, %d s\n' "$model" "$reason" "$seconds"
        else
            printf '%-24s FAIL  no error found with %s set (exit %d), see %s\n' "$model" "$setting" "$status" "$log"
            failures=$((failures + 1))
        fi
    elif [ "$status" -eq 0 ] && grep -q 'No error found' "$log" && [ -n "$summary" ]; then
        printf '%-24s PASS  %s, %d s\n' "$model" "$summary" "$seconds"
    else
        printf '%-24s FAIL  %s (exit %d), see %s\n' "$model" "${reason:-no result}" "$status" "$log"
        failures=$((failures + 1))
    fi
done

[ "$failures" -eq 0 ]
