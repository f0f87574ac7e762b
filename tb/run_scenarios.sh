#!/usr/bin/env bash
# Runs each scenario in its own simulation, TB_PARALLEL at a time (two by default), and totals the PASS and FAIL lines.
set -u
binary=$1
shift
build=${TB_BUILD:-build/tb}
mkdir -p "$build/logs"

# An entry scenario:N runs the scenario with every variable random at start, from Verilator seed
# N, under the name scenario_randomN, so its log and coverage file are its own.
label_of() {
  case $1 in
    *:*) echo "${1%%:*}_random${1#*:}" ;;
    *)   echo "$1" ;;
  esac
}

# The runner writes the first and the last line of each log itself, so a log without them was
# emptied or never written from outside the simulation. A job whose fork fails leaves no log.
run_one() {
  local scenario=${1%%:*}
  local name
  name=$(label_of "$1")
  local extra=()
  if [ "$scenario" != "$1" ]; then extra+=(+verilator+rand+reset+2 "+verilator+seed+${1#*:}"); fi
  if [ -n "${TB_COVERAGE:-}" ]; then extra+=("+verilator+coverage+file+$build/coverage_$name.dat"); fi
  echo "start $name $(date +%H:%M:%S)" > "$build/logs/$name.log"
  timeout 900 stdbuf -oL "$binary" +scenario="$scenario" ${TB_TRANSPARENT:-} "${extra[@]}" >> "$build/logs/$name.log" 2>&1
  echo "exit $?" >> "$build/logs/$name.log"
}

running=0
for entry in "$@"; do
  run_one "$entry" &
  running=$((running + 1))
  if [ "$running" -ge "${TB_PARALLEL:-2}" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

passed=0
failed=0
for entry in "$@"; do
  scenario=${entry%%:*}
  name=$(label_of "$entry")
  log="$build/logs/$name.log"
  if grep -q "^PASS $scenario\$" "$log" && grep -q "^exit 0\$" "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  elif [ ! -e "$log" ]; then
    echo "FAIL $name: no log, the job did not start or could not create its log ($(df -P "$build" | awk 'NR == 2 {print $4}') kB free)"
    failed=$((failed + 1))
  elif [ "$(head -n 1 "$log" 2>/dev/null | cut -d' ' -f1-2)" != "start $name" ]; then
    echo "FAIL $name: log not written, its start line is missing ($(df -P "$build" | awk 'NR == 2 {print $4}') kB free)"
    failed=$((failed + 1))
  else
    line=$(grep -m1 "^FAIL $scenario:" "$log" | sed "s/^FAIL $scenario:/FAIL $name:/" || true)
    [ -n "$line" ] || line="FAIL $name: no result line, $(wc -l < "$log") log lines, last: $(tail -1 "$log")"
    echo "$line"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
