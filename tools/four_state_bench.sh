#!/usr/bin/env bash
# One run of a testbench in Poppy, in four states

# Arguments: FILELIST TOP SEED [SOURCE...] -- [PLUSARG...]
set -u

filelist=$1
top=$2
seed=$3
shift 3
sources=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  sources+=("$1")
  shift
done
[ $# -gt 0 ] && shift
exec poppy sim --threads 2 --build-threads 2 -f "$filelist" "${sources[@]}" --top "$top" --seed "$seed" "$@"
