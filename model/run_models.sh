#!/usr/bin/env bash
# ============================================================================
# run_models.sh
# Model checking and reference model self-test
# ============================================================================

set -euo pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)
build=${MODEL_BUILD:-$repository/build/model}
threads=${MODEL_THREADS:-4}
limit_seconds=300
models="request_bank pipeline"
mkdir -p "$build"

# The long run checks the request model at write depth 3, where three writes
# and a read of one block first meet, and takes about half an hour.
if [[ ${1:-} == --long ]]; then
    sed -e 's/^  WRITE_DEPTH    : 2;/  WRITE_DEPTH    : 3;/' \
        -e 's/^  VERSIONS       : 3; /  VERSIONS       : 4; /' \
        -e 's/^  SERVICE_SLOTS  : 16;/  SERVICE_SLOTS  : 30;/' \
        "$repository/model/request_bank.m" > "$build/request_bank_depth3.m"
    if ! grep -q '^  WRITE_DEPTH    : 3;' "$build/request_bank_depth3.m"; then
        echo "FAIL request_bank_depth3: sizes not found in request_bank.m" >&2
        exit 1
    fi
    models=request_bank_depth3
    limit_seconds=3600
fi

for tool in rumur cc python3 timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL $tool not found (the Debian package rumur provides rumur)" >&2
        exit 1
    fi
done

# ============================================================================
# Murphi models
# ============================================================================

failed=0
for model in $models; do
    log=$build/$model.log
    source=$repository/model/$model.m
    if [[ ! -f $source ]]; then
        source=$build/$model.m
    fi

    rumur --threads "$threads" --pack-state off --output "$build/$model.c" "$source"

    cc -O2 -mcx16 -pthread -o "$build/$model" "$build/$model.c"

    # A time-out or a crash is a failure, like an error trace.
    status=0
    timeout "$limit_seconds" "$build/$model" > "$log" 2>&1 || status=$?
    summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
    if [[ $status -eq 0 ]] && grep -q 'No error found' "$log"; then
        echo "PASS $model: $summary"
    else
        if [[ $status -eq 124 ]]; then
            echo "FAIL $model: over $limit_seconds s"
        else
            echo "FAIL $model: exit $status, ${summary:-no summary}"
            grep -m 1 -E 'Assertion failed|Invariant .* failed|[Dd]eadlock|undefined|out of range' "$log" || true
        fi
        echo "     trace in $log"
        failed=1
    fi
done

# ============================================================================
# Reference model
# ============================================================================

if [[ $models == request_bank_depth3 ]]; then
    exit $failed
fi

if (cd "$repository" && python3 -m model.dmc_model --self-test > "$build/dmc_model.log" 2>&1); then
    echo "PASS dmc_model self-test"
else
    echo "FAIL dmc_model self-test, see $build/dmc_model.log"
    failed=1
fi

exit $failed
