#!/usr/bin/env bash
set -euo pipefail

if [[ $# -lt 3 ]]; then
  echo "usage: tools/timedsim.sh FILE_LIST TOP SDF_SCOPE=SDF [PLUSARGS...]" >&2
  exit 2
fi

file_list=$1
top=$2
sdf=$3
shift 3

# A timed netlist run: the cells keep their specify paths, which the SDF
# annotates at its maximum delays. Timing checks are off, so that every
# register takes its input as it stands when the clock reaches its pin, and
# the SRAMs run their functional models.
poppy sim -f "$file_list" --top "$top" --timescale 1ns/1ps -sdf "max:$sdf" -notimingchecks \
  +define+FUNCTIONAL --threads "${NETSIM_THREADS:-4}" "$@"
