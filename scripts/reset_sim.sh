#!/bin/bash
# usage: scripts/reset_sim.sh LEVEL NETLIST WORK_DIR [+reset_cycles=N] [+csr_reset_cycles=N] [+data_unknown]
set -uo pipefail
source "$(dirname "$0")/gate_sim.sh"

if [ $# -lt 3 ]; then
  echo "usage: scripts/reset_sim.sh LEVEL NETLIST WORK_DIR [+reset_cycles=N] [+csr_reset_cycles=N] [+data_unknown]" >&2
  exit 1
fi
level=$1
netlist=$2
work_dir=$3
shift 3
run_bench reset_sim "$level" "$netlist" "$work_dir" "$@"
