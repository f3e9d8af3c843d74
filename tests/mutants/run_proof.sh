#!/usr/bin/env bash
# Mutant proof and its failing twin

set -u
cd "$(dirname "$0")/../.."

name=$1
build=${2:-build/survivors/mutants}
source_dir=tests/mutants/$name
stage=$build/$name

# Stage the sources beside the proof
rm -rf "$stage"
mkdir -p "$stage"
# Resolve the build link, which patch refuses to write through
stage=$(realpath "$stage")
shopt -s nullglob
cp rtl/*.sv sim/kit_cells.sv tests/invariants/*.sv tests/mutants/common/*.sv "$source_dir"/*.sv "$source_dir"/*.v "$source_dir"/proof.sby "$stage"/ || exit 1
shopt -u nullglob

# Make the mutated copy and the copy with a real fault
original=$(sed -n '1s/^--- \([^[:space:]]*\).*/\1/p' "$source_dir/mutant.patch")
if ! patch -s -o "$stage/mutant.sv" "$original" "$source_dir/mutant.patch"; then
  echo "$name: mutant.patch does not apply to $original"
  exit 1
fi
if ! patch -s -o "$stage/bad.sv" "$stage/mutant.sv" "$source_dir/bad.patch"; then
  echo "$name: bad.patch does not apply to the mutated copy"
  exit 1
fi

# Run every task, each against its expected verdict
tasks=$(sed -n '/^\[tasks\]/,/^\[/{/^[a-z_]\+$/p}' "$source_dir/proof.sby")
if [ -z "$tasks" ]; then
  echo "$name: no tasks in proof.sby"
  exit 1
fi
failures=0
for task in $tasks; do
  expected=PASS
  grep -q "^$task: expect fail" "$source_dir/proof.sby" && expected=FAIL
  echo "$name: running $task, expecting $expected"
  start=$(date +%s)
  (cd "$stage" && timeout 900 sby -f -d "$task" proof.sby "$task") > "$stage/$task.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$stage/$task.log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$result" = "$expected" ]; then
    echo "$name: $task $result as expected in $seconds s"
  else
    echo "$name: $task gave '${result:-no result}' (exit $status) in $seconds s, expected $expected, see $stage/$task.log"
    failures=$((failures + 1))
  fi
done
[ $failures -eq 0 ]
