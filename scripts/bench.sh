#!/bin/bash
# ============================================================================
# bench.sh : one testbench run outside the signoff command
# ============================================================================
# scripts/bench.sh [TEST ...], from the project's root. Without a test name
# it runs markers, the check of design review C6c, which fails on the
# current RTL and so stays out of the bench list of design.json.
set -uo pipefail
cd "$(dirname "$0")/.."

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(markers)
fi

passed=0
failed=0

result() {
  local verdict=$1
  shift
  echo "$verdict $*"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

finish() {
  echo "bench: $passed passed, $failed failed"
  if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
    exit 0
  fi
  exit 1
}

for tool in verilator make timeout; do
  if ! command -v "$tool" > /dev/null; then
    result FAIL "setup: $tool is not installed"
    finish
  fi
done

# ---------------------------------------------------------------- build
# File lists of the design description, RTL first, then the bench
list() {
  awk -v key="\"$1\"" '$0 ~ key { on = 1 } on { print } on && /\]/ { exit }' design.json \
    | grep -o '[a-z]*/[^"]*\.sv'
}

out=build/bench
mkdir -p "$out"
rtl=$(list files)
bench=$(awk '/"bench"/ { on = 1 } on' design.json | awk '/"files"/ { on = 1 } on { print } on && /\]/ { exit }' \
  | grep -o 'tb/[^"]*\.sv')
if [ -z "$rtl" ] || [ -z "$bench" ]; then
  result FAIL "setup: no RTL or bench files found in design.json"
  finish
fi

# The clock gate runs as its zero-delay model, the SRAMs as their macro models
begin=$SECONDS
if ! verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
     -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
     --Mdir "$out/obj" --top-module tne_tb -o bench -O1 -j 2 --output-split-cfuncs 1000 \
     -Irtl -Itb models/*.sv tests/scan/scan_cells.sv $rtl $bench > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  result FAIL "build: Verilator stopped, see $out/build.log"
  finish
fi
echo "note: bench built in $((SECONDS - begin)) s"

# ---------------------------------------------------------------- runs
# A run passes when its last verdict line is BENCH PASS, with no error or
# failed assertion. Verilator's own closing lines follow the verdict.
for test in "${tests[@]}"; do
  log=$out/$test.log
  begin=$SECONDS
  timeout 300 "$out/obj/bench" +verilator+seed+1 "+test=$test" +period_ns=1 > "$log" 2>&1
  status=$?
  grep -e 'BENCH ERROR' -e 'Assertion failed' -e '%Error' "$log" | head -20 | sed 's/^/  /'
  last=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    result FAIL "$test: time-out after 300 s"
  elif [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e 'BENCH ERROR' -e 'Assertion failed' -e '%Error' "$log"; then
    result PASS "$test ($((SECONDS - begin)) s)"
  else
    result FAIL "$test: see $log ($((SECONDS - begin)) s)"
  fi
done

finish
