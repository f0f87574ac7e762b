#!/usr/bin/env bash
# Runs each scenario in its own simulation, TB_PARALLEL at a time (two by default), and totals the PASS and FAIL lines.
set -u
binary=$1
shift
build=${TB_BUILD:-build/tb}
mkdir -p "$build/logs"

# The runner writes the first and the last line of each log itself, so a log without them was
# emptied or never written from outside the simulation.
run_one() {
  local name=$1
  local extra=()
  if [ -n "${TB_COVERAGE:-}" ]; then extra+=("+verilator+coverage+file+$build/coverage_$name.dat"); fi
  echo "start $name $(date +%H:%M:%S)" > "$build/logs/$name.log"
  timeout 900 stdbuf -oL "$binary" +scenario="$name" ${TB_TRANSPARENT:-} "${extra[@]}" >> "$build/logs/$name.log" 2>&1
  echo "exit $?" >> "$build/logs/$name.log"
}

running=0
for name in "$@"; do
  run_one "$name" &
  running=$((running + 1))
  if [ "$running" -ge "${TB_PARALLEL:-2}" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

passed=0
failed=0
for name in "$@"; do
  log="$build/logs/$name.log"
  if grep -q "^PASS $name\$" "$log" && grep -q "^exit 0\$" "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    line=$(grep -m1 "^FAIL $name" "$log" || true)
    [ -n "$line" ] || line="FAIL $name: no result line, $(wc -l < "$log") log lines, last: $(tail -1 "$log")"
    echo "$line"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
