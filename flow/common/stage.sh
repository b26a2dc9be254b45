#!/usr/bin/env bash
# ============================================================================
# stage.sh                 Runs a flow stage when its inputs have changed
# ============================================================================

# Called as "stage.sh STAMP OUTPUT INPUT... -- COMMAND". COMMAND runs in bash
# when OUTPUT is missing or STAMP does not hold the hash of the inputs, and
# the hash taken before the run is recorded once it succeeds, so an input
# edited during the run makes the stage run again. A setting that lives in no
# file, such as the thread count, is passed as a "text:" input.
set -euo pipefail

stamp=$1
output=$2
shift 2

inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
  inputs+=("$1")
  shift
done
[[ $# -gt 1 ]] || { echo "stage.sh: no command after --" >&2; exit 2; }
shift
command=$*

for input in "${inputs[@]}"; do
  if [[ $input != text:* && ! -f $input ]]; then
    echo "stage.sh: input $input is missing" >&2
    exit 2
  fi
done

hash=$(for input in "${inputs[@]}"; do
         if [[ $input == text:* ]]; then
           printf '%s\n' "$input"
         else
           printf '%s %s\n' "$(sha256sum < "$input" | cut -d' ' -f1)" "${input#"$PWD"/}"
         fi
       done | sha256sum | cut -d' ' -f1)

if [[ -f $output && -f $stamp && $(cat "$stamp") == "$hash" ]]; then
  echo "$(basename "$stamp"): up to date"
  exit 0
fi

rm -f "$stamp"
bash -c "$command"
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
