#!/bin/bash
# Write the long-delay derivative's patches from a working copy.
# usage: eco/long/make_patches.sh WORK_COPY [PART ...]
#   PART: rtl (rtl/, designs/ and design.json) or model; both by default
#
# The derivative's patches apply after stepping B's and stepping C's, so the
# files that they start from are the tracked base files with eco/*.patch and
# eco/c/*.patch applied, in the order of eco/eco.mk. Those are released and
# never change, so the working copy needs no merge of later base changes.
# Renames are written as such, so that brc_long.sv and brc_fe_long.sv show
# only what differs from the files that they replace.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(cd "$1" && pwd)
shift
if [ $# -eq 0 ]; then
  set -- rtl model
fi

pair=$(mktemp -d)
trap 'rm -rf "$pair"' EXIT

# stepping C's files
mkdir -p "$pair/a"
(cd "$root" && git ls-files -z rtl tb model designs design.json) | (cd "$root" && xargs -0 cp --parents -t "$pair/a")
for patch_file in eco/rtl.patch eco/model.patch eco/tb.patch eco/c/rtl.patch eco/c/model.patch eco/c/tb.patch; do
  patch -d "$pair/a" -p1 --no-backup-if-mismatch --forward --batch --quiet --reject-file=- -i "$root/$patch_file"
done

for part in "$@"; do
  case $part in
    rtl) paths=(rtl designs design.json) ;;
    model) paths=(model) ;;
    *) echo "unknown part $part" >&2; exit 2 ;;
  esac
  rm -rf "$pair/b"
  mkdir -p "$pair/b"
  for path in "${paths[@]}"; do
    cp -r "$work/$path" "$pair/b/$path"
  done
  find "$pair/b" \( -name __pycache__ -o -name '*.pyc' \) -prune -exec rm -rf {} +
  output=$root/eco/long/$part.patch
  : > "$output"
  for path in "${paths[@]}"; do
    (cd "$pair" && git diff --no-index -M --no-prefix --no-color "a/$path" "b/$path" || true) >> "$output"
  done
  if [ -s "$output" ]; then
    echo "eco/long/$part.patch: $(grep -c '^diff --git ' "$output") files"
  else
    rm "$output"
    echo "eco/long/$part.patch: no change, removed"
  fi
done
