#!/bin/sh
# Murphi model checks

set -u

here=$(cd "$(dirname "$0")" && pwd)
work=${MURPHI_WORK:-$here/../build/murphi}
limit=${MURPHI_LIMIT:-300}
only=${MURPHI_ONLY:-}
threads=2
failed=0
ran=0

mkdir -p "$work" || exit 1

if ! command -v rumur >/dev/null 2>&1; then
    echo "murphi: rumur not found (Debian package rumur)"
    exit 1
fi
if ! command -v cc >/dev/null 2>&1; then
    echo "murphi: no C compiler"
    exit 1
fi

fail() {
    echo "murphi: $name FAIL: $1"
    failed=$((failed + 1))
}

# print the first error or violated property of a verifier log
first_error() {
    awk '/error trace for the error/ { found = 1; next }
         found && NF { sub(/^[ \t]+/, ""); print; exit }
         /liveness property .* violated/ { sub(/^[ \t]+/, ""); print; exit }' "$1"
}

# check NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or a message that the failing run must print.
check() {
    name=$1
    model=$here/$2.m
    expect=$3
    shift 3

    if [ -n "$only" ] && ! echo "$name" | grep -q -- "$only"; then
        return
    fi
    ran=$((ran + 1))
    src=$work/$name.m
    bin=$work/$name
    log=$work/$name.log
    rm -f "$src" "$bin" "$bin.c" "$log"

    # set the constants of this run
    if ! cp "$model" "$src"; then
        fail "model $model missing"
        return
    fi
    for setting in "$@"; do
        constant=${setting%%=*}
        value=${setting#*=}
        if ! grep -q "^  $constant: [0-9]*;$" "$src"; then
            fail "constant $constant not found in $model"
            return
        fi
        sed -i "s/^  $constant: [0-9]*;$/  $constant: $value;/" "$src"
    done

    echo "murphi: $name: generating and compiling"
    if ! rumur --threads "$threads" --deadlock-detection off --pack-state off \
            --colour off --output "$bin.c" "$src" >"$log" 2>&1; then
        fail "rumur could not generate the verifier (see $log)"
        return
    fi
    if ! cc -O2 -mcx16 -pthread -o "$bin" "$bin.c" >>"$log" 2>&1; then
        fail "verifier did not compile (see $log)"
        return
    fi

    echo "murphi: $name: checking, expected: $expect"
    start=$(date +%s)
    timeout "$limit" "$bin" >"$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -n 1)

    if [ "$status" -eq 124 ]; then
        fail "ran past $limit s"
    elif [ "$expect" = pass ]; then
        if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
            echo "murphi: $name pass ($states, $seconds s)"
        else
            fail "exit $status, $(first_error "$log")"
        fi
    else
        if [ "$status" -eq 1 ] && grep -q -F -- "$expect" "$log"; then
            echo "murphi: $name fails as expected ($states, $seconds s)"
        else
            fail "expected a failure with \"$expect\", got exit $status"
        fi
    fi
}

# message model of the top and two slices
check protocol swc_protocol pass
check protocol-idle-writes swc_protocol pass FREE_WRITES=1
check protocol-r12-slot-after-replay swc_protocol 'liveness property "held read is answered" violated' VARIANT=1
check protocol-r11-no-age swc_protocol 'liveness property "flush completes" violated' VARIANT=2
check protocol-keep-younger swc_protocol 'response out of order' VARIANT=3
check protocol-no-invalidation swc_protocol 'older than an invalidation' VARIANT=4
check protocol-no-credit swc_protocol 'write credits conserved' VARIANT=5

# cycle model of one slice pipeline and the issue rules
check pipeline swc_pipeline pass
check pipeline-stream swc_pipeline pass STREAM=1
check pipeline-stream-unaligned swc_pipeline pass STREAM=2
check pipeline-r13-replay-after-unaligned swc_pipeline 'two reads on one macro' VARIANT=1
check pipeline-r12-slot-after-replay swc_pipeline 'liveness property "held read is answered" violated' VARIANT=2 STREAM=1
check pipeline-r11-no-age swc_pipeline 'liveness property "flush completes" violated' VARIANT=3 STREAM=1
check pipeline-short-holdoff swc_pipeline 'predates the previous slot' VARIANT=4
check pipeline-early-drain swc_pipeline 'already written by the new column' VARIANT=5
check pipeline-new-generation-tag swc_pipeline 'response out of order' VARIANT=6
check pipeline-valid-at-entry swc_pipeline 'older than an invalidation' VARIANT=8
check pipeline-no-credit swc_pipeline 'write credits conserved' VARIANT=9

# held-read slot request lost to the spacing rule, and the latched request
check pipeline-unaligned-no-age swc_pipeline 'liveness property "held read is answered" violated' VARIANT=3 STREAM=2
check pipeline-unaligned-latched swc_pipeline pass VARIANT=7 STREAM=2
check pipeline-latched swc_pipeline pass VARIANT=7

if [ "$ran" -eq 0 ]; then
    echo "murphi: no check matched '$only'"
    exit 1
fi
if [ "$failed" -ne 0 ]; then
    echo "murphi: $failed of $ran checks FAILED"
    exit 1
fi
echo "murphi: all $ran checks passed"
