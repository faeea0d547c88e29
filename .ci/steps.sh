#!/bin/bash
# the checks that run at every landing; prints one line per step and a closing count
set -u
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
passed=0
failed=0
mkdir -p build/ci

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/      /'
  fi
}

# the case files are reproduced by their generator
cases_reproduced() {
  python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases
}

step model-self-test python3 model/lpm_model.py --self-test
step cases-reproduced cases_reproduced
step counters sh tb/lpm_regs_tb.sh
step counters-self-test sh tb/lpm_regs_tb.sh --self-test
step sram-guard sh tb/sram_guard_tb.sh
step sram-model python3 check/sram_model.py --out build/ci/sram-model
step power-report-self-test make selftest-power-report
step function-lpm_level signoff run signoff/lpm_level.toml --only lock,design,bench,coverage,mutants --out build/ci/lpm_level-function -j "$THREADS"
step function-lpm_top signoff run signoff/lpm_top.toml --only lock,design,bench,coverage,mutants --out build/ci/lpm_top-function -j "$THREADS"
step place-lpm_level make ci-place THREADS="$THREADS"
step early-lpm_level signoff run signoff/lpm_level.toml --early build/lpm_level/place.odb --out build/ci/lpm_level-early -j "$THREADS"
step synth-lpm_top make synth-lpm_top THREADS="$THREADS"
step early-lpm_top signoff run signoff/lpm_top.toml --early build/lpm_top/synth/lpm_top.v --out build/ci/lpm_top-early -j "$THREADS"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
