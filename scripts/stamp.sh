#!/bin/bash
# Stage input stamp

set -euo pipefail
stamp=$1
shift

# Hash the inputs, and the settings that their scripts read
scripts=()
for file in "$@"; do
  case $file in
    *.tcl | *.sdc) scripts+=("$file") ;;
  esac
done
content=$(
  sha256sum "$@"
  if ((${#scripts[@]})); then
    { grep -ho 'env([A-Z_0-9]*)' "${scripts[@]}" || true; } | sort -u | while read -r use; do
      name=${use#env(}
      name=${name%)}
      echo "$name=${!name-}"
    done
  fi
)

# Replace the stamp only when its content changes, so that make redoes a
# stage for a change of content and not of date
mkdir -p "$(dirname "$stamp")"
if [[ ! -f $stamp ]] || [[ $(cat "$stamp") != "$content" ]]; then
  echo "$content" > "$stamp"
fi
