#!/usr/bin/env bash
# ----------------------------------------------------------------------
# step.sh
# Run one ECO step when its inputs change
# ----------------------------------------------------------------------
#
# Usage: eco/step.sh NAME STAMP MAKE TARGETS [INPUT_FILE...]

set -euo pipefail

name=$1
stamp=$2
make_command=$3
targets=$4
shift 4

# Content hash of the inputs, never their dates
hash=$(
  {
    echo "$name"
    echo "$make_command $targets"
    openroad -version
    for file in "$@"; do
      echo "$file"
      cat "$file"
    done
  } | sha256sum | cut -d' ' -f1
)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$name: inputs unchanged, kept"
  exit 0
fi

rm -f "$stamp"
start=$(date +%s)
eval "$make_command $targets"
echo "$hash" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
