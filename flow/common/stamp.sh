#!/usr/bin/env bash
# ===================================================================
# stamp.sh  Content hash stamps for flow stages
# ===================================================================

set -euo pipefail

mode=$1
stamp=$2
shift 2

digest() {
  for input in "$@"; do
    if [[ -f $input ]]; then
      printf '%s %s\n' "$(sha256sum < "$input" | cut -c1-64)" "$input"
    else
      printf 'missing %s\n' "$input"
    fi
  done | sha256sum | cut -c1-64
}

case $mode in
  check)
    [[ -f $stamp ]] && [[ $(cat "$stamp") == "$(digest "$@")" ]]
    ;;
  write)
    mkdir -p "$(dirname "$stamp")"
    digest "$@" > "$stamp"
    ;;
  *)
    echo "usage: stamp.sh check|write STAMP INPUTS..." >&2
    exit 2
    ;;
esac
