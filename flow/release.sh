#!/usr/bin/env bash
# make release: every release result from the committed files, side by side, with one line per part.
# Each part writes its log to build/release/<part>.log; the summary is build/release/summary.txt.
# A part that fails, times out or leaves no log is a FAIL, and the release then fails.
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/release
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.status "$out/summary.txt"

# A seed that has not routed when the limit is reached is stopped and reported as not routed.
export PNR_TIMEOUT="${PNR_TIMEOUT:-9000}"

part() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$out/$name.log" 2>&1
  echo "$? $((SECONDS - start))" > "$out/$name.status"
}

part check-pins make check-pins
part synth make synth &
part tb-build make -f flow/tb.mk tb-build &
wait

# Four seeds of each grade run at once beside the simulations (eight nextpnr processes).
part seeds8 make seeds PNR_JOBS=4 &
part seeds7 make seeds7 PNR_JOBS=4 &
# The scenario list and the rate run share one testbench build and its log folder, so they run in turn.
{ part tb-list make -f flow/tb.mk tb-release; part tb-long make -f flow/tb.mk tb-long; } &
part tb-coverage make -f flow/tb.mk tb-coverage &
part tb-gate make -f flow/tb.mk tb-gate &
part tb-xcheck make -f flow/tb.mk tb-xcheck &
wait
part bit make bit

status=0
{
  echo "release of commit $(git rev-parse HEAD)$(git diff --quiet HEAD || echo ' with uncommitted changes')"
  printf '%-12s %-6s %8s\n' part result seconds
  for name in check-pins synth tb-build seeds8 seeds7 tb-list tb-long tb-coverage tb-gate tb-xcheck bit; do
    if [ -f "$out/$name.status" ] && [ -f "$out/$name.log" ]; then
      read -r code seconds < "$out/$name.status"
    else
      code=missing
      seconds=-
    fi
    if [ "$code" = 0 ]; then result=pass; else result=FAIL; status=1; fi
    printf '%-12s %-6s %8s\n' "$name" "$result" "$seconds"
  done
} | tee "$out/summary.txt"
grep -q FAIL "$out/summary.txt" && status=1
exit $status
