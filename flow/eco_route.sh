#!/bin/sh
# usage: eco_route.sh OUT_DIR
# The ECO's detailed route of the changed nets (flow/eco_route.tcl), each
# attempt in a session of its own. An attempt that stops with DRT-1231 adds
# its pin to OUT_DIR/6_eco_route_pins.txt, whose nets the next attempt takes
# too; any other stop, or a fifth DRT-1231, fails the stage. The environment
# is the ECO stage's.
out_dir=$1
pins=$out_dir/6_eco_route_pins.txt
: > "$pins"
attempt=1
while :; do
  log=$out_dir/logs/6_eco_route_$attempt.log
  if ECO_ROUTE_PINS=$pins FLOW_STAGE=flow/eco_route.tcl $OPENROAD_BIN -exit -no_init flow/run_stage.tcl > "$log" 2>&1; then
    flow/check_log.sh "$log" || exit 1
    echo "eco_route.sh: attempt $attempt routed, $(wc -l < "$pins") pins' nets taken"
    exit 0
  fi
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$log" | head -n 1)
  if [ -z "$pin" ]; then
    tail -n 20 "$log"
    echo "eco_route.sh: attempt $attempt stopped, not on DRT-1231" >&2
    exit 1
  fi
  if grep -qxF "$pin" "$pins"; then
    echo "eco_route.sh: DRT-1231 again on $pin after its net's wires were taken" >&2
    exit 1
  fi
  if [ "$attempt" -ge 5 ]; then
    echo "eco_route.sh: DRT-1231 on $pin in the fifth attempt" >&2
    exit 1
  fi
  echo "eco_route.sh: attempt $attempt stopped with DRT-1231 on $pin"
  printf '%s\n' "$pin" >> "$pins"
  attempt=$((attempt + 1))
done
