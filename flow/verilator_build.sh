#!/usr/bin/env bash
# Verilates with the given arguments, then compiles every C++ file over 8 MB at -O0.
#
# Verilator inlines the tasks of a testbench into one coroutine per initial block, and those files
# reach 20 to 66 MB. At -Os the largest one took 11.5 minutes to compile and at -O0 73 seconds.
# They are compiled without the precompiled header, which is built with the optimization of the
# other files and is refused under another one. Files are not grouped into larger units, so that
# the rules reach them. Takes the arguments of `verilator --binary`.
set -euo pipefail

args=()
mdir=obj_dir
jobs=1
previous=
for argument in "$@"; do
  case $previous in
    --Mdir|-Mdir) mdir=$argument ;;
    -j) jobs=$argument ;;
  esac
  previous=$argument
  if [ "$argument" = --binary ]; then
    args+=(--cc --exe --main --timing)
  else
    args+=("$argument")
  fi
done

verilator --output-groups 0 "${args[@]}"

makefile=$(ls "$mdir"/V*.mk | grep -v -e '_classes\.mk$' | head -n 1)
: > "$mdir/large.mk"
for file in $(find "$mdir" -maxdepth 1 -name '*.cpp' -size +8M); do
  object=$(basename "$file" .cpp).o
  printf '%s: OPT_FAST = -O0\n%s: OPT_SLOW = -O0\n%s: VK_PCH_I_FAST =\n%s: VK_PCH_I_SLOW =\n' \
    "$object" "$object" "$object" "$object" >> "$mdir/large.mk"
done

make -C "$mdir" -f "$(basename "$makefile")" -f large.mk -j "$jobs"
