#!/usr/bin/env bash
# Content stamp of flow inputs

set -euo pipefail

if [ $# -eq 0 ]; then
  echo "input_stamp: FAIL, no input named" >&2
  exit 2
fi

# Name every input relative to the checkout, so that the stamp does not depend on where it lies
here=$(pwd -P)
inputs=()
for path in "$@"; do
  if [ ! -e "$path" ]; then
    echo "input_stamp: FAIL, missing input $path" >&2
    exit 1
  fi
  path=${path#"$here"/}
  path=${path#"$PWD"/}
  path=${path#./}
  inputs+=("${path%/}")
done

# Hash each file's name and content, in a fixed order
find -H "${inputs[@]}" -type f -print0 | LC_ALL=C sort -zu | xargs -0r sha256sum | sha256sum | cut -d ' ' -f 1
