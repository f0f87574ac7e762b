#!/usr/bin/env bash
set -euo pipefail
out=$1
shift

mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "
  read_slang $(yosys-config --datdir)/ecp5/cells_bb.v -v $(yosys-config --datdir)/ecp5/cells_sim.v \
    -Wno-duplicate-definition --blackboxed-module DP16KD $* --top scp_top;
  synth_ecp5 -nowidelut -top scp_top -json $out/scp_top.json;
  tee -q -o $out/utilization.txt stat"
tail -n 25 "$out/utilization.txt"
