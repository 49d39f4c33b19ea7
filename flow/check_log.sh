#!/bin/sh
# A constraint that matches nothing is only a warning in OpenSTA, and the flow
# stops on it.
if grep -E '^\[WARNING STA-(0363|0364|0365|0366|0367|0368)\]' "$1"; then
  echo "check_log.sh: $1 has constraints that match nothing" >&2
  exit 1
fi
