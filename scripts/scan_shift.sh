#!/bin/bash
# ============================================================================
# scan_shift.sh : gate-level scan shift through every chain
# ============================================================================
# scripts/scan_shift.sh [--bad] [--stage STAGE] [--work DIR] [LEVEL ...], from the project's root.
# STAGE names the database that is read (place by default, route later).
# The top's partitions are simulated from the partition's own database of
# the same stage, so chains 0 to 95 run through eight copies of it.
# --bad plants the faults of tests/cases/scan_bad/ first, and must fail.
set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

bad=0
stage=place
work=${SCAN_WORK:-build/scan}
while [ $# -gt 0 ]; do
  case $1 in
    --bad)   bad=1; shift ;;
    --stage) stage=${2:?stage missing}; shift 2 ;;
    --work)  work=${2:?folder missing}; shift 2 ;;
    *)       break ;;
  esac
done

levels=("$@")
if [ ${#levels[@]} -eq 0 ]; then
  levels=(tne_link tne_top)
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
  echo "scan_shift: $passed passed, $failed failed"
  if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
    exit 0
  fi
  exit 1
}

# ---------------------------------------------------------------- tools
for tool in openroad verilator timeout sed; do
  if ! command -v "$tool" > /dev/null; then
    result FAIL "setup: $tool is not installed"
    finish
  fi
done

version=$(verilator --version 2>&1 | head -1)
if [[ $version != "Verilator 5."* ]]; then
  result FAIL "setup: Verilator 5 is required, found: $version"
  finish
fi

# The kit's combinational models are read in place. Its sequential models
# are replaced by tests/scan/scan_cells.sv.
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
cell_models=()
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020; do
  file=$stdcell/asap7sc7p5t_$group.v
  if [ ! -f "$file" ]; then
    result FAIL "setup: no cell models $file"
    finish
  fi
  cell_models+=("$file")
done

# ---------------------------------------------------------------- steps
# Netlist and bench setup of one level from its database
write_netlist() {
  local level=$1 database=$2 chains=$3 partition_chains=$4 fault=$5 out=$6
  mkdir -p "$out"
  rm -f "$out/$level.v" "$out/scan_chains.svh" "$out/scan_dut.svh"
  if [ ! -f "$database" ]; then
    echo "  no database $database"
    return 1
  fi
  echo "  $level netlist from $database"
  SCAN_LEVEL=$level SCAN_DB=$database SCAN_CHAINS=$chains SCAN_PARTITION_CHAINS=$partition_chains \
  SCAN_FAULT=$fault SCAN_OUT=$out \
    timeout 600 openroad -no_init -no_splash -exit -threads 1 scripts/scan_shift.tcl > "$out/netlist.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || [ ! -f "$out/$level.v" ] || grep -q '^\[ERROR\|^Error' "$out/netlist.log"; then
    grep -e '^\[ERROR' -e '^Error' "$out/netlist.log" | head -5 | sed 's/^/  /'
    echo "  OpenROAD could not write the netlist of $level, see $out/netlist.log"
    return 1
  fi
  sed -n -e 's/^note: /  note: /p' -e 's/^fault: /  fault: /p' "$out/netlist.log"

  # The kit models only the RVT cells, whose functions the LVT and SLVT
  # cells share.
  sed -i -E 's/^( *[A-Za-z0-9_]+)_ASAP7_75t_(L|SL) /\1_ASAP7_75t_R /' "$out/$level.v"
}

for level in "${levels[@]}"; do
  begin=$SECONDS
  case $level in
    tne_link|tne_top) ;;
    *)
      result FAIL "$level: no such level"
      continue
      ;;
  esac

  out=$work/$level
  fault=""
  if [ "$bad" -eq 1 ]; then
    out=$work/bad/$level
    fault=tests/cases/scan_bad/$level.tcl
    if [ ! -f "$fault" ]; then
      result FAIL "$level: no bad case $fault"
      continue
    fi
  fi
  rm -rf "$out"
  mkdir -p "$out"

  netlists=()
  partition_chains=""
  if [ "$level" = tne_top ]; then
    partition_chains=build/tne_link/reports/scan_chains.txt
    if ! write_netlist tne_link "build/tne_link/$stage.odb" "$partition_chains" "" "" "$out/partition"; then
      result FAIL "$level: no partition netlist"
      continue
    fi
    netlists+=("$out/partition/tne_link.v")
  fi

  if ! write_netlist "$level" "build/$level/$stage.odb" "build/$level/reports/scan_chains.txt" \
       "$partition_chains" "$fault" "$out"; then
    result FAIL "$level: no netlist from the $stage database"
    continue
  fi
  netlists+=("$out/$level.v")

  # ---------------------------------------------------------------- build
  if ! timeout 1200 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
       --top-module scan_shift_tb -I"$out" -Mdir "$out/obj" \
       -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
       tests/scan/scan_shift.vlt tests/scan/scan_shift_tb.sv tests/scan/scan_cells.sv "${netlists[@]}" models/*.sv "${cell_models[@]}" \
       > "$out/build.log" 2>&1; then
    grep -e '^%Error' "$out/build.log" | head -10 | sed 's/^/  /'
    result FAIL "$level: Verilator could not build the bench, see $out/build.log"
    continue
  fi

  # A net with two drivers, such as a scan output that the netlist also
  # ties low, simulates as one of them and can hide a broken chain.
  shorts=$(grep -c '^%Warning-MULTIDRIVEN' "$out/build.log")
  if [ "$shorts" -gt 0 ]; then
    grep '^%Warning-MULTIDRIVEN' "$out/build.log" | head -5 | sed -e 's/^%Warning-MULTIDRIVEN: /  /' -e 's/ This can cause.*$//'
    result FAIL "$level netlist: $shorts signals with more than one driver, see $out/build.log"
  fi

  # ---------------------------------------------------------------- run
  # Flop states start random, once for each seed, so no chain passes on a
  # lucky starting value.
  verdicts=()
  for seed in 1 2; do
    log=$out/run.seed$seed.log
    timeout 600 "$out/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
    status=$?

    unread=$(grep -v -e '^SCAN ' -e '^- ' -e '^$' "$log")
    verdict=$(grep '^SCAN VERDICT ' "$log" | tail -1)
    grep '^SCAN FAIL ' "$log" | head -20 | sed "s/^SCAN /  seed $seed: /"

    if [ "$status" -eq 124 ]; then
      verdicts+=("FAIL seed $seed: time-out after 600 s")
    elif [ "$status" -ne 0 ]; then
      verdicts+=("FAIL seed $seed: the bench exited with $status, see $log")
    elif [ -n "$unread" ]; then
      echo "$unread" | head -20 | sed 's/^/  unread: /'
      verdicts+=("FAIL seed $seed: lines that the check does not read, see $log")
    elif [[ $verdict == "SCAN VERDICT PASS $level:"* ]]; then
      verdicts+=("PASS ${verdict#SCAN VERDICT PASS $level: }")
    elif [[ $verdict == "SCAN VERDICT FAIL $level:"* ]]; then
      verdicts+=("FAIL seed $seed: ${verdict#SCAN VERDICT FAIL $level: }")
    else
      verdicts+=("FAIL seed $seed: no verdict, see $log")
    fi
  done

  failures=$(printf '%s\n' "${verdicts[@]}" | grep '^FAIL' | sed 's/^FAIL //' | paste -sd ';' | sed 's/;/; /g')
  if [ -n "$failures" ]; then
    result FAIL "$level: $failures ($((SECONDS - begin)) s)"
  else
    result PASS "$level: ${verdicts[0]#PASS }, seeds 1 and 2 ($((SECONDS - begin)) s)"
  fi
done

finish
