#!/bin/bash
# usage: scripts/scan_shift.sh LEVEL NETLIST CHAIN_LIST WORK_DIR [TILE_CHAIN_LIST TILES]
set -uo pipefail
source "$(dirname "$0")/gate_sim.sh"

usage="usage: scripts/scan_shift.sh LEVEL NETLIST CHAIN_LIST WORK_DIR [TILE_CHAIN_LIST TILES]"
if [ $# -lt 4 ]; then
  echo "$usage" >&2
  exit 1
fi
level=$1
netlist=$2
chain_list=$3
work_dir=$4
plusargs=("+chains=$chain_list")

# The top's first TILES chains run through the tile stub, whose chains are
# read from the tile's own list.
case $level in
  rtu_tile) [ $# -eq 4 ] || { echo "$usage" >&2; exit 1; } ;;
  rtu_top)
    if [ $# -ne 6 ]; then
      echo "scan_shift: rtu_top needs the tile's chain list and the tile count" >&2
      exit 1
    fi
    if [ ! -f "$5" ]; then
      echo "scan_shift: tile chain list $5 is missing" >&2
      exit 1
    fi
    plusargs+=("+tile_chains=$5" "+tiles=$6")
    ;;
esac

if [ ! -f "$chain_list" ]; then
  echo "scan_shift: chain list $chain_list is missing" >&2
  exit 1
fi
run_bench scan_shift "$level" "$netlist" "$work_dir" "${plusargs[@]}"
