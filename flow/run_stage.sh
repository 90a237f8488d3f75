#!/usr/bin/env bash
# Runs one flow stage unless the content of its inputs is unchanged since its
# last successful run. The stamp BUILD/STAGE.hash holds the hash of the input
# names and contents and of the settings passed in STAGE_SETTINGS, so restored
# build folders and fresh checkouts with new dates are not rebuilt.
# usage: run_stage.sh DIR STAGE "INPUTS" "OUTPUTS" COMMAND...
# With STAGE_CHECK=1 in the environment nothing runs; each stage prints
# whether it is up to date or would run.
set -euo pipefail

dir=$1 stage=$2 inputs=$3 outputs=$4
shift 4

key=$( {
  for file in $inputs; do
    if [[ ! -f $file ]]; then
      echo "$stage: missing input $file" >&2
      exit 1
    fi
    echo "$file $(sha256sum < "$file" | cut -d' ' -f1)"
  done
  echo "settings ${STAGE_SETTINGS:-}"
  echo "command $*"
} | sha256sum | cut -d' ' -f1 )

stamp=$dir/$stage.hash
current=1
[[ -f $stamp && $(cat "$stamp") == "$key" ]] || current=0
for file in $outputs; do
  [[ -f $file ]] || current=0
done
if (( current )); then
  echo "$stage: up to date ($dir)"
  exit 0
fi
# STAGE_CHECK=1 only says which stages would run
if [[ ${STAGE_CHECK:-0} == 1 ]]; then
  echo "$stage: would run ($dir)"
  exit 0
fi

mkdir -p "$dir/logs" "$dir/reports"
rm -f "$stamp"
log=$dir/logs/$stage.log
echo "$stage: running, log in $log"
start=$(date +%s)
status=0
"$@" > "$log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
echo "$stage $elapsed s, exit $status" >> "$dir/reports/runtime.txt"

if (( status != 0 )); then
  tail -n 30 "$log"
  echo "$stage: FAILED with exit $status after $elapsed s" >&2
  exit "$status"
fi

# A constraint or query that matches nothing is an error.
if grep -E '^\[WARNING (STA|ORD|ODB)-[0-9]+\].*(not found|matches nothing|no .* match)' "$log"; then
  echo "$stage: FAILED, a name matched nothing (see $log)" >&2
  exit 3
fi

for file in $outputs; do
  if [[ ! -f $file ]]; then
    echo "$stage: FAILED, $file was not written" >&2
    exit 4
  fi
done

echo "$key" > "$stamp"
echo "$stage: done in $elapsed s"
