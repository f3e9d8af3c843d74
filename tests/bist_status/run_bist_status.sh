#!/usr/bin/env bash
# BIST status runs

set -u
here=$(cd "$(dirname "$0")" && pwd)
bench=$here/qlb_bist_status_tb.sv
run_list=$here/runs.txt
top=qlb_bist_status_tb
run_timeout=120

if [ $# -lt 3 ]; then
  echo "usage: $0 SOURCES OUT PERIOD_NS [EXPECTED_FAILURE...]"
  exit 2
fi
if [ ! -d "$1" ]; then
  echo "error: no source tree $1"
  exit 2
fi
sources=$(cd "$1" && pwd)
mkdir -p "$2" || exit 2
out=$(cd "$2" && pwd)
period_ns=$3
shift 3
expected_failures=("$@")

if ! [[ $period_ns =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "error: PERIOD_NS must be a number of nanoseconds, not '$period_ns'"
  exit 2
fi

# Read the runs
for file in "$bench" "$run_list"; do
  if [ ! -f "$file" ]; then
    echo "error: missing $file"
    exit 2
  fi
done
runs=()
names=()
while read -r line; do
  [ -n "$line" ] || continue
  name=$(echo "$line" | sed -n 's/.*+test=\([A-Za-z0-9_]*\).*/\1/p')
  if [ -z "$name" ]; then
    echo "error: run without +test= in $run_list: $line"
    exit 2
  fi
  runs+=("$line")
  names+=("$name")
done < <(sed -e 's/#.*//' -e 's/[[:space:]]*$//' -e '/^[[:space:]]*$/d' "$run_list")
if [ ${#runs[@]} -eq 0 ]; then
  echo "error: no runs in $run_list"
  exit 2
fi

# Accept only expected failures that name a run
for wanted in "${expected_failures[@]}"; do
  known=0
  for name in "${names[@]}"; do
    [ "$name" = "$wanted" ] && known=1
  done
  if [ $known -eq 0 ]; then
    echo "error: expected failure '$wanted' is not a test of $run_list (${names[*]})"
    exit 2
  fi
done

# List the design's files, the kit cells and the memory model
file_list=$out/files.f
if [ ! -f "$sources/design.json" ]; then
  echo "error: missing $sources/design.json"
  exit 2
fi
if ! python3 - "$sources" > "$file_list" <<'EOF'
import json
import sys

root = sys.argv[1]
with open(f"{root}/design.json") as handle:
    design = json.load(handle)
for folder in design.get("inc") or []:
    print(f"+incdir+{root}/{folder}")
for path in design["files"]:
    print(f"{root}/{path}")
EOF
then
  echo "error: cannot read the file list of $sources/design.json"
  exit 2
fi
echo "$sources/sim/kit_cells.sv" >> "$file_list"
echo "$sources/sim/fakeram_256x64.sv" >> "$file_list"
echo "$bench" >> "$file_list"
while read -r path; do
  case $path in
    +incdir+*) path=${path#+incdir+} ;;
  esac
  if [ ! -e "$path" ]; then
    echo "error: missing source file $path"
    exit 2
  fi
done < "$file_list"

# Build
echo "building $top against $sources in $out/obj"
rm -rf "$out/obj"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --timescale 1ns/1ps --top-module $top -Mdir "$out/obj" -f "$file_list" \
    > "$out/build.log" 2>&1; then
  grep -E '%Error' "$out/build.log" | head -20
  echo "error: build failed, see $out/build.log"
  exit 2
fi
if [ ! -x "$out/obj/V$top" ]; then
  echo "error: the build left no $out/obj/V$top"
  exit 2
fi

# Run each test and judge its log
passed=0
failed=0
broken=0
unexpected=0
total_start=$(date +%s%N)
for index in "${!runs[@]}"; do
  run=${runs[$index]}
  name=${names[$index]}
  log=$out/$name.log
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout $run_timeout "$out/obj/V$top" $run +period_ns=$period_ns > "$log" 2>&1
  status=$?
  elapsed_ms=$(( ($(date +%s%N) - start) / 1000000 ))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  armed=$(grep -c '^fakeram_256x64: fault armed in' "$log")
  crashed=0
  grep -q -E '%Error|%Fatal|Assertion failed' "$log" && crashed=1

  reason=""
  if [ $status -ne 0 ]; then
    verdict=BROKEN
    reason="exit status $status"
    [ $status -eq 124 ] && reason="no end within $run_timeout s"
  elif [ $crashed -eq 1 ]; then
    verdict=BROKEN
    reason=$(grep -m 1 -E '%Error|%Fatal|Assertion failed' "$log")
  elif [ "$armed" -ne 1 ]; then
    verdict=BROKEN
    reason="$armed memories armed a fault, expected 1"
  elif [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=PASS
  elif grep -q '^BENCH FAIL' "$log"; then
    verdict=FAIL
    reason=$(grep -m 1 '^BENCH FAIL' "$log")
  else
    verdict=BROKEN
    reason="no BENCH PASS or BENCH FAIL line"
  fi

  wanted=PASS
  for expected in "${expected_failures[@]}"; do
    [ "$expected" = "$name" ] && wanted=FAIL
  done

  case $verdict in
    PASS) passed=$((passed + 1)) ;;
    FAIL) failed=$((failed + 1)) ;;
    *) broken=$((broken + 1)) ;;
  esac
  note="as expected"
  if [ $verdict != $wanted ]; then
    note="expected $wanted"
    unexpected=$((unexpected + 1))
  fi
  printf '%-6s %4d.%01d s  %-24s %s\n' "$verdict" $((elapsed_ms / 1000)) $((elapsed_ms % 1000 / 100)) "$name" "$note"
  [ -n "$reason" ] && echo "    $reason"
  [ $verdict = BROKEN ] && echo "    see $log"
done
total_ms=$(( ($(date +%s%N) - total_start) / 1000000 ))

printf '%d passed, %d failed\n' "$passed" "$failed"
printf '%d runs in %d.%01d s, %d broken, %d not as expected\n' "${#runs[@]}" $((total_ms / 1000)) $((total_ms % 1000 / 100)) "$broken" "$unexpected"
if [ $broken -ne 0 ]; then
  exit 2
fi
[ $unexpected -eq 0 ]
