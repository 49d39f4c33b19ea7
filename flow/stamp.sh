#!/bin/sh
# usage: stamp.sh STAMP [FILE...] [-- NAME=VALUE...]
# The stamp is rewritten only when the content hash of its inputs changes, so
# make reruns a stage on changed content and not on a newer date.
stamp=$1
shift
new=$stamp.new
: > "$new"
while [ $# -gt 0 ]; do
  if [ "$1" = "--" ]; then
    shift
    break
  fi
  if [ ! -f "$1" ]; then
    echo "stamp.sh: missing input $1" >&2
    rm -f "$new"
    exit 1
  fi
  sha256sum "$1" >> "$new"
  shift
done
for setting in "$@"; do
  printf '%s\n' "$setting" >> "$new"
done
if cmp -s "$new" "$stamp"; then
  rm -f "$new"
else
  mv "$new" "$stamp"
fi
