#!/bin/bash
# Unit bench simulation
# Arguments: top module, timescale, seed, then files and plusargs; @LIST names a file list.
set -euo pipefail

top=$1
timescale=$2
seed=$3
shift 3

# Turn file lists into the simulator's option
args=()
for item in "$@"; do
  case "$item" in
    @*) args+=(-f "${item#@}") ;;
    *) args+=("$item") ;;
  esac
done

exec poppy sim --top "$top" --timescale "$timescale" --seed "$seed" -nospecify "${args[@]}"
