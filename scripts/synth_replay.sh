#!/usr/bin/env bash
# Coarse synthesis of the RTL with the flow's options, up to the fine passes,
# to list what opt_dff and the memory passes do to registers. Usage, from the
# repository root: scripts/synth_replay.sh [out folder] (default build/replay)
set -euo pipefail

out=${1:-build/replay}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
mkdir -p "$out"

files="rtl/rayl_pkg.sv"
for file in rtl/*.sv; do
  [[ $file == rtl/rayl_pkg.sv ]] || files="$files $PWD/$file"
done
files="$PWD/$files"

{
  for macro in fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46; do
    echo "read_liberty -lib $platform/lib/NLDM/$macro.lib"
    blackboxes="${blackboxes:-} --blackboxed-module $macro"
  done
  echo "read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions$blackboxes --top rayl $files"
  echo "hierarchy -check -top rayl"
  echo "synth -flatten -run :fine -noabc -nordff"
} > "$out/replay.ys"

yosys -s "$out/replay.ys" > "$out/replay.log"

# What the registers went through
grep -E "Setting constant|Widening base width|Extracted data FF|no output FF" "$out/replay.log" \
  > "$out/registers.txt" || true
echo "synth_replay: $(grep -c 'Setting constant 1' "$out/registers.txt" || true) constant-1 bits," \
  "$(grep -c 'Setting constant 0' "$out/registers.txt" || true) constant-0 bits," \
  "$(grep -c 'Widening' "$out/registers.txt" || true) widened memories," \
  "$(grep -c 'Extracted data FF' "$out/registers.txt" || true) read-port registers"
