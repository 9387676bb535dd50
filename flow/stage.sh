#!/bin/bash
# usage: flow/stage.sh STAGE "INPUT FILES" "SETTINGS" COMMAND...
# Runs COMMAND unless STAGE.stamp holds the hash of the inputs' contents and the settings.
# The log goes to STAGE.log, elapsed seconds and peak memory to STAGE.time.
set -euo pipefail

stage=$1
inputs=$2
settings=$3
shift 3

for file in $inputs; do
  if [ ! -f "$file" ]; then
    echo "$stage: missing input $file" >&2
    exit 1
  fi
done
hash=$( { sha256sum $inputs; echo "$settings"; echo "$*"; } | sha256sum | cut -d' ' -f1)

if [ -f "$stage.stamp" ] && [ "$(cat "$stage.stamp")" = "$hash" ]; then
  echo "$stage: up to date"
  exit 0
fi

mkdir -p "$(dirname "$stage")"
rm -f "$stage.stamp"
echo "$stage: running"
if ! /usr/bin/time -f "%e s %M kB" -o "$stage.time" "$@" > "$stage.log" 2>&1; then
  tail -n 30 "$stage.log" >&2
  echo "$stage: failed, see $stage.log" >&2
  exit 1
fi
echo "$hash" > "$stage.stamp"
echo "$stage: done in $(cat "$stage.time")"
