#!/bin/bash
# ============================================================================
# xcheck.sh : four-state reset simulation of both levels
# ============================================================================
# scripts/xcheck.sh [--bad] [LEVEL ...], from the project's root.
# --bad runs the check on tests/cases/xcheck_bad/, where it must fail.
set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  shift
fi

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
  echo "xcheck: $passed passed, $failed failed"
  if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
    exit 0
  fi
  exit 1
}

# ---------------------------------------------------------------- tools
for tool in iverilog vvp perl timeout; do
  if ! command -v "$tool" > /dev/null; then
    result FAIL "setup: $tool is not installed"
    finish
  fi
done

version=$(iverilog -V 2>&1 | head -1)
if [[ $version != *"version 13."* ]]; then
  result FAIL "setup: Icarus Verilog 13 is required, found: $version"
  finish
fi

# The clock gate's model is read from the kit in place
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if ! grep -q "^module ICGx1_ASAP7_75t_R" "$cell_models" 2>/dev/null; then
  result FAIL "setup: no ICGx1_ASAP7_75t_R model in $cell_models"
  finish
fi

# ---------------------------------------------------------------- sources
out=build/xcheck
if [ "$bad" -eq 1 ]; then
  out=build/xcheck/bad
fi
rm -rf "$out/rtl"
mkdir -p "$out/rtl"

# Icarus 13 cannot parse property implication (|->), so every concurrent
# assertion is blanked in a copy of the RTL, keeping its line numbers.
# Immediate assertions stay in.
blanked=0
for file in rtl/*.sv; do
  perl -0777 -ne '
    my $text = $_;
    my $count = 0;
    while ($text =~ /(?:\b\w+\s*:\s*)?\b(?:assert|assume|cover)\s+property\b/g) {
      my ($start, $pos, $depth, $opened) = ($-[0], $+[0], 0, 0);
      my $line_start = rindex($text, "\n", $start) + 1;
      next if substr($text, $line_start, $start - $line_start) =~ m{//};
      while (1) {
        die "$ARGV: unterminated property\n" if $pos >= length($text);
        my $c = substr($text, $pos++, 1);
        if ($c eq "(") { $depth++; $opened = 1; }
        if ($c eq ")") { $depth--; }
        last if $opened && $depth == 0 && $c eq ";";
      }
      my $chunk = substr($text, $start, $pos - $start);
      $chunk =~ s/[^\n]/ /g;
      substr($text, $start, $pos - $start) = $chunk;
      pos($text) = $pos;
      $count++;
    }
    print $text;
    print STDERR "$count\n";
  ' "$file" > "$out/$file" 2> "$out/strip.count" || {
    result FAIL "setup: could not blank the assertions of $file: $(cat "$out/strip.count")"
    finish
  }
  blanked=$((blanked + $(tail -1 "$out/strip.count")))
done
echo "note: $blanked concurrent assertions blanked for Icarus"

if [ "$bad" -eq 1 ]; then
  for file in tests/cases/xcheck_bad/*.sv; do
    if [ ! -f "$out/rtl/$(basename "$file")" ]; then
      result FAIL "setup: $file replaces no RTL file"
      finish
    fi
    cp "$file" "$out/rtl/"
    echo "note: bad case, $(basename "$file") replaced by $file"
  done
fi

# First file list of a design description
design_files() {
  awk '/"files"/ { on = 1 } on { print } on && /\]/ { exit }' "$1" | grep -o 'rtl/[^"]*\.sv'
}

# ---------------------------------------------------------------- levels
for level in "${levels[@]}"; do
  case $level in
    tne_link) description=designs/tne_link.json ;;
    tne_top)  description=design.json ;;
    *)
      result FAIL "$level: no such level"
      continue
      ;;
  esac

  sources=()
  for file in $(design_files "$description"); do
    sources+=("$out/$file")
  done
  if [ ${#sources[@]} -eq 0 ]; then
    result FAIL "$level: no RTL files in $description"
    continue
  fi

  bench=tests/xcheck/${level}_xcheck_tb.sv
  image=$out/$level.vvp
  rm -f "$image"
  if ! iverilog -g2012 -o "$image" -s "${level}_xcheck_tb" "${sources[@]}" models/*.sv "$cell_models" "$bench" \
       > "$out/$level.build.log" 2>&1; then
    # The kit's specify blocks and Icarus' sensitivity notes are not faults
    grep -v -e "ifnone with an edge-sensitive path" -e "constant selects in always_" \
      "$out/$level.build.log" | sed "s|^$out/||" | head -40
    result FAIL "$level: Icarus could not build the level, see $out/$level.build.log"
    continue
  fi

  for mode in zero loop; do
    log=$out/$level.$mode.log
    begin=$SECONDS
    timeout 120 vvp -n "$image" "+phy=$mode" > "$log" 2>&1
    status=$?

    # Every line is the bench's own or an RTL assertion, else the run fails
    unread=$(grep -v -e '^X ' -e '^note: ' -e '^XCHECK ' -e '\$finish called at' -e '^ERROR: ' -e '^ *Time: .* Scope: ' \
      "$log")
    verdict=$(grep '^XCHECK ' "$log" | tail -1)
    assertions=$(grep -c '^ERROR: ' "$log")
    sed -n -e '/^X /p' -e '/^note: /p' "$log" | sed 's/^/  /'
    grep '^ERROR: ' "$log" | sed "s|$out/||" | sort | uniq -c | head -10 | sed 's/^ */  assertion: /'
    fired=""
    if [ "$assertions" -gt 0 ]; then
      fired=", $assertions RTL assertion failures"
    fi

    if [ "$status" -eq 124 ]; then
      result FAIL "$level phy=$mode: time-out after 120 s"
    elif [ "$status" -ne 0 ]; then
      result FAIL "$level phy=$mode: vvp exited with $status, see $log"
    elif [ -n "$unread" ]; then
      echo "$unread" | head -20 | sed 's/^/  unread: /'
      result FAIL "$level phy=$mode: lines that the check does not read, see $log"
    elif [[ $verdict == "XCHECK PASS $level phy=$mode:"* ]] && [ "$assertions" -eq 0 ]; then
      result PASS "${verdict#XCHECK PASS } ($((SECONDS - begin)) s)"
    elif [[ $verdict == "XCHECK PASS $level phy=$mode:"* ]]; then
      result FAIL "$level phy=$mode: outputs known$fired ($((SECONDS - begin)) s)"
    elif [[ $verdict == "XCHECK FAIL $level phy=$mode:"* ]]; then
      result FAIL "${verdict#XCHECK FAIL }$fired ($((SECONDS - begin)) s)"
    else
      result FAIL "$level phy=$mode: no verdict, see $log"
    fi
  done
done

finish
