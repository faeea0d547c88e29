#!/bin/sh
# usage: run.sh                  check every model, fail on any model error
#        run.sh --planted NAME   check the model that holds the planted bug NAME (expected to fail)
#        run.sh --planted-all    check every planted bug, fail unless each one is found
#        run.sh --list           list the planted bugs
set -u

here=$(cd "$(dirname "$0")" && pwd)
top=$(cd "$here/../.." && pwd)
out="$top/build/model"
models="rebuild_messages pipeline"
threads="${MODEL_THREADS:-2}"
limit="${MODEL_TIME_LIMIT:-600}"

planted_names() {
    sed -n '/^  PLANTED: 0;/,/^$/s/^  \([A-Z0-9_]*\): [1-9][0-9]*;$/\1/p' "$here/$1.m"
}

# check one model with bug number 0 (none) or the given planted bug
check() {
    model=$1
    bug=$2
    tag=$model
    number=0
    if [ "$bug" != none ]; then
        tag="${model}_$(echo "$bug" | tr 'A-Z' 'a-z')"
        number=$(sed -n "s/^  $bug: \([0-9]*\);$/\1/p" "$here/$model.m")
    fi

    mkdir -p "$out"
    sed "s/^  PLANTED: 0;$/  PLANTED: $number;/" "$here/$model.m" > "$out/$tag.m"
    if ! rumur --quiet --threads "$threads" --deadlock-detection stuck \
            --output "$out/$tag.c" "$out/$tag.m"; then
        echo "FAIL $tag: rumur could not generate the verifier"
        return 1
    fi
    if ! cc -std=gnu11 -O2 -mcx16 -o "$out/$tag" "$out/$tag.c" -lpthread; then
        echo "FAIL $tag: verifier does not compile"
        return 1
    fi

    start=$(date +%s)
    timeout "$limit" "$out/$tag" > "$out/$tag.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$tag.log" | tail -n 1)
    found=$(sed -n "/error trace for the error/{n;n;s/^[[:space:]]*//p;q}" "$out/$tag.log")

    if [ $status -eq 124 ]; then
        echo "FAIL $tag: time-out after $limit s"
        return 1
    fi
    if [ $status -eq 0 ] && grep -q 'No error found' "$out/$tag.log"; then
        echo "PASS $tag: ${states:-?} states in $seconds s"
        return 0
    fi
    echo "FAIL $tag: ${found:-verifier exit $status} (${states:-?} states in $seconds s, trace in $out/$tag.log)"
    return 1
}

if ! command -v rumur > /dev/null 2>&1; then
    echo "FAIL: rumur not found (Debian package rumur)" >&2
    exit 2
fi
if ! command -v cc > /dev/null 2>&1; then
    echo "FAIL: no C compiler (cc) for the generated verifiers" >&2
    exit 2
fi

case "${1:-}" in
    "")
        failed=0
        for model in $models; do
            check "$model" none || failed=1
        done
        exit $failed
        ;;

    --list)
        for model in $models; do
            for bug in $(planted_names "$model"); do
                echo "$model $(echo "$bug" | tr 'A-Z' 'a-z')"
            done
        done
        ;;

    --planted)
        name=$(echo "${2:-}" | tr 'a-z-' 'A-Z_')
        for model in $models; do
            if planted_names "$model" | grep -qx "$name"; then
                check "$model" "$name"
                exit $?
            fi
        done
        echo "FAIL: no planted bug named '${2:-}' (see --list)" >&2
        exit 2
        ;;

    --planted-all)
        missed=0
        for model in $models; do
            for bug in $(planted_names "$model"); do
                if check "$model" "$bug"; then
                    echo "MISSED $model $bug: the model passes with the bug planted"
                    missed=1
                fi
            done
        done
        exit $missed
        ;;

    *)
        sed -n '2,6s/^# //p' "$0" >&2
        exit 2
        ;;
esac
