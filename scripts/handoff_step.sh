#!/bin/bash
# Hand-off step

# Read the hand-off folder, the files under it and the command that writes them
set -o pipefail
dir=$1
shift
files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files+=("$1")
  shift
done
shift
if [ ${#files[@]} -eq 0 ] || [ $# -eq 0 ]; then
  echo "handoff_step: FAIL no file or no command given" >&2
  exit 2
fi

# Run the command with its output in the log
mkdir -p "$dir/logs"
log="$dir/logs/$(basename "${files[0]}").log"
command=$(printf '%q ' "$@")
echo "handoff: ${files[*]}"
echo "+ $command" >> "$log"
if [ -n "$HANDOFF_SHOW" ]; then
  "$@" 2>&1 | tee -a "$log"
else
  "$@" >> "$log" 2>&1
fi
if [ $? -ne 0 ]; then
  echo "handoff: FAIL ${files[*]}, see $log"
  tail -5 "$log"
  exit 1
fi

# Record each file, which must now exist
for file in "${files[@]}"; do
  if [ ! -s "$dir/$file" ]; then
    echo "handoff: FAIL $file was not written, see $log"
    exit 1
  fi
  printf '%s\t%s\n' "$file" "${command% }" >> "$dir/logs/steps.tsv"
done
