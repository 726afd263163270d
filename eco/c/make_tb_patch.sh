#!/bin/bash
# Write eco/c/tb.patch, the stepping C testbench and its run list, from a working copy.
# usage: eco/c/make_tb_patch.sh WORK_COPY
#
# Stepping C's patches apply after stepping B's, so the files that this patch
# starts from are the base's tb/ and design.json with eco/tb.patch applied.
# WORK_COPY holds the changed tb/ and design.json, and WORK_COPY/.base the
# stepping B files they were made from. Changes of the stepping B files since
# then are merged into the working copy first, so that the patch never undoes
# them, and a merge that conflicts stops here. A new working copy starts as a
# copy of the stepping B files.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$1"
work=$(cd "$1" && pwd)
patch_file=$root/eco/c/tb.patch

# stepping B's bench files, from the tracked base files and eco/tb.patch
stepping_b=$(mktemp -d)
trap 'rm -rf "$stepping_b"' EXIT
(cd "$root" && git ls-files -z tb design.json) | (cd "$root" && xargs -0 cp --parents -t "$stepping_b")
patch -d "$stepping_b" -p1 --no-backup-if-mismatch --forward --batch --quiet --reject-file=- \
  -i "$root/eco/tb.patch"

if [ ! -d "$work/.base" ]; then
  mkdir -p "$work/.base"
  cp -r "$stepping_b/tb" "$stepping_b/design.json" "$work/.base/"
  [ -d "$work/tb" ] || cp -r "$stepping_b/tb" "$work/tb"
  [ -f "$work/design.json" ] || cp "$stepping_b/design.json" "$work/design.json"
fi

# stepping B changes since the working copy was made
for file in $( (cd "$stepping_b" && find tb design.json -type f; cd "$work/.base" && find tb design.json -type f) | sort -u); do
  old=$work/.base/$file
  new=$stepping_b/$file
  mine=$work/$file
  if cmp -s "$old" "$new"; then
    continue
  fi
  if [ ! -f "$old" ] && [ ! -f "$mine" ]; then
    mkdir -p "$(dirname "$mine")"
    cp "$new" "$mine"
  elif [ ! -f "$new" ] && cmp -s "$old" "$mine"; then
    rm "$mine"
  elif [ -f "$old" ] && cmp -s "$old" "$mine"; then
    cp "$new" "$mine"
  elif [ -f "$old" ] && [ -f "$new" ] && [ -f "$mine" ]; then
    merged=$(mktemp)
    if ! git merge-file -p "$mine" "$old" "$new" > "$merged"; then
      rm -f "$merged"
      echo "$file: the stepping B change conflicts with the working copy; merge it by hand" >&2
      exit 1
    fi
    mv "$merged" "$mine"
    echo "$file: stepping B change merged"
  else
    echo "$file: added or removed on both sides; merge it by hand" >&2
    exit 1
  fi
done
rm -rf "$work/.base/tb" "$work/.base/design.json"
cp -r "$stepping_b/tb" "$stepping_b/design.json" "$work/.base/"

# The patch is taken between a/ and b/ links, so that it applies with patch -p1
# from the root of the patched copy, and without timestamps, so that a rerun
# changes nothing.
ln -s "$stepping_b" "$stepping_b/a"
ln -s "$work" "$stepping_b/b"
(cd "$stepping_b" && diff -ruN a/tb b/tb || true) > "$stepping_b/tb.diff"
(cd "$stepping_b" && diff -uN a/design.json b/design.json || true) > "$stepping_b/design.diff"
if [ -s "$stepping_b/design.diff" ]; then
  { echo "diff -uN a/design.json b/design.json"; cat "$stepping_b/design.diff"; } >> "$stepping_b/tb.diff"
fi
sed -E 's/^((---|\+\+\+) [^\t]+)\t.*$/\1/' "$stepping_b/tb.diff" > "$patch_file"
if [ -s "$patch_file" ]; then
  echo "eco/c/tb.patch: $(grep -c '^+++ ' "$patch_file") files"
else
  rm "$patch_file"
  echo "eco/c/tb.patch: no change, removed"
fi
