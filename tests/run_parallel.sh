#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_parallel.sh  Run make targets side by side, fail if any fails
# -----------------------------------------------------------------------------
# Each target runs in a make of its own, without a shared job server, since
# the layout flow's makefile cannot run its steps in parallel.
set -u
logs=$(mktemp -d)
pids=()

for target in "$@"; do
    env -u MAKEFLAGS -u MFLAGS make "$target" > "$logs/$target.log" 2>&1 &
    pids+=($!)
done

failed=0
index=0
for target in "$@"; do
    if wait "${pids[$index]}"; then
        result=passed
    else
        result=failed
        failed=$((failed + 1))
    fi
    echo "=== $target: $result"
    cat "$logs/$target.log"
    index=$((index + 1))
done

echo "$(( $# - failed )) passed, $failed failed"
exit $(( failed > 0 ))
