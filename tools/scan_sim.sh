#!/bin/bash
# Scan shift simulation with poppy's Verilator interface. Arguments: the file list, the bench's top,
# a build folder and a thread count, then the bench's plusargs.
set -euo pipefail
files=$1
top=$2
folder=$3
threads=$4
shift 4

poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$top" -f "$files" \
  -Mdir "$folder" -j "$threads" --x-assign unique --x-initial unique
"$folder/V$top" +verilator+rand+reset+2 +verilator+seed+1 "$@"
