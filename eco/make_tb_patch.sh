#!/bin/bash
# Write eco/tb.patch, the stepping B testbench and its run list, from a working copy.
# usage: eco/make_tb_patch.sh WORK_COPY
#
# WORK_COPY holds tb/ and design.json, and WORK_COPY/.base the base files they
# were made from. eco/make_patches.sh merges base changes into tb/ and writes
# the patch of tb/. design.json is merged the same way here, and its diff is
# added to the same patch, since the runs of the bench are listed there.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(cd "$1" && pwd)

"$root/eco/make_patches.sh" "$work" tb

# base changes of design.json
old=$work/.base/design.json
new=$root/design.json
mine=$work/design.json
if [ ! -f "$old" ]; then
  cp "$new" "$old"
elif ! cmp -s "$old" "$new"; then
  merged=$(mktemp)
  if ! git merge-file -p "$mine" "$old" "$new" > "$merged"; then
    rm -f "$merged"
    echo "design.json: the base change conflicts with the working copy; merge it by hand" >&2
    exit 1
  fi
  mv "$merged" "$mine"
  cp "$new" "$old"
  echo "design.json: base change merged"
fi

# its diff, taken like the others between a/ and b/ links and without timestamps
pair=$(mktemp -d)
ln -s "$root" "$pair/a"
ln -s "$work" "$pair/b"
(cd "$pair" && diff -uN a/design.json b/design.json || true) \
  | sed -E 's/^((---|\+\+\+) [^\t]+)\t.*$/\1/' > "$pair/design.patch"
if [ -s "$pair/design.patch" ]; then
  { echo "diff -uN a/design.json b/design.json"; cat "$pair/design.patch"; } >> "$root/eco/tb.patch"
  echo "eco/tb.patch: design.json added"
fi
rm -rf "$pair"
