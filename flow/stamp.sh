#!/bin/bash
# Content stamp of a flow stage: one SHA-256 over its input files and its settings.
# Usage: flow/stamp.sh 'SETTINGS' FILE...
# In the flow's scripts and constraints (.tcl .sdc .sh .py) comment lines and blank lines are left
# out, so an edit to a comment alone does not run a stage and every stage after it again. Every
# other line, and every other file (the RTL among them), counts byte for byte.
set -o pipefail
settings=$1
shift
lines=
for f in "$@"; do
  [ -f "$f" ] || { echo "stamp: no input file $f" >&2; exit 1; }
  case "$f" in
    *.tcl|*.sdc|*.sh|*.py) sum=$( (grep -v -E '^[[:space:]]*(#|$)' "$f" || true) | sha256sum) ;;
    *) sum=$(sha256sum < "$f") ;;
  esac
  [ -n "$sum" ] || { echo "stamp: cannot read $f" >&2; exit 1; }
  lines+="${sum%% *}  $f"$'\n'
done
printf '%s%s\n' "$lines" "$settings" | sha256sum | cut -c1-64
