#!/usr/bin/env bash
set -euo pipefail

name=$1
output=$2
shift 2

build=${BUILD_DIR:-build/dbf_1200}
stamp=$build/stamps/$name.sha256
log=$build/logs/$name.log
mkdir -p "$build/stamps" "$build/logs" "$build/reports"

for input in $STAGE_INPUTS; do
  if [ ! -f "$input" ]; then
    echo "$name: missing input $input" >&2
    exit 1
  fi
done

# The stamp holds digests of the inputs and of the output, so only a change of
# content, never of a file date, starts the stage again.
inputs=$( { sha256sum $STAGE_INPUTS; echo "${STAGE_SETTINGS:-}"; } | sha256sum | cut -d' ' -f1)
if [ -f "$output" ] && [ -f "$stamp" ] \
   && [ "$(cat "$stamp")" = "$inputs $(sha256sum < "$output" | cut -d' ' -f1)" ]; then
  echo "$name: up to date"
  exit 0
fi

rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log" >&2
  echo "$name: failed after $(( $(date +%s) - start )) s, see $log" >&2
  exit 1
fi
if [ ! -f "$output" ]; then
  echo "$name: finished without writing $output" >&2
  exit 1
fi
echo "$inputs $(sha256sum < "$output" | cut -d' ' -f1)" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
