#!/bin/bash
# Write eco/long/tb.patch, the long-delay derivative's testbench and its run list, from a working copy.
# usage: eco/long/make_tb_patch.sh WORK_COPY
#
# The derivative's patches apply after stepping B's and stepping C's, so the
# files that this patch starts from are stepping C's tb/ and design.json, with
# whatever the derivative's RTL and model patches change in them. WORK_COPY
# holds the changed tb/ and design.json, and WORK_COPY/.base the files they
# were made from. Changes of those files since then are merged into the working
# copy first, so that the patch never undoes them, and a merge that conflicts
# stops here. A new working copy starts as a copy of them.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$1"
work=$(cd "$1" && pwd)
patch_file=$root/eco/long/tb.patch

# the tracked base files with every patch that comes before this one
start=$(mktemp -d)
trap 'rm -rf "$start"' EXIT
copy=$start/copy
mkdir -p "$copy"
(cd "$root" && git ls-files -z rtl tb model tests designs design.json) | (cd "$root" && xargs -0 cp --parents -t "$copy")
for patch in eco/rtl.patch eco/model.patch eco/tb.patch eco/c/rtl.patch eco/c/model.patch eco/c/tb.patch \
  eco/long/rtl.patch eco/long/model.patch; do
  [ -f "$root/$patch" ] || continue
  patch -d "$copy" -p1 --no-backup-if-mismatch --forward --batch --quiet --reject-file=- -i "$root/$patch"
done

if [ ! -d "$work/.base" ]; then
  mkdir -p "$work/.base"
  cp -r "$copy/tb" "$copy/design.json" "$work/.base/"
  [ -d "$work/tb" ] || cp -r "$copy/tb" "$work/tb"
  [ -f "$work/design.json" ] || cp "$copy/design.json" "$work/design.json"
fi

# changes of the start files since the working copy was made
for file in $( (cd "$copy" && find tb design.json -type f; cd "$work/.base" && find tb design.json -type f) | sort -u); do
  old=$work/.base/$file
  new=$copy/$file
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
      echo "$file: the change before this patch conflicts with the working copy; merge it by hand" >&2
      exit 1
    fi
    mv "$merged" "$mine"
    echo "$file: change before this patch merged"
  else
    echo "$file: added or removed on both sides; merge it by hand" >&2
    exit 1
  fi
done
rm -rf "$work/.base/tb" "$work/.base/design.json"
cp -r "$copy/tb" "$copy/design.json" "$work/.base/"

# The patch is taken between a/ and b/ links, so that it applies with patch -p1
# from the root of the patched copy, and without timestamps, so that a rerun
# changes nothing.
ln -s "$copy" "$start/a"
ln -s "$work" "$start/b"
(cd "$start" && diff -ruN a/tb b/tb || true) > "$start/tb.diff"
(cd "$start" && diff -uN a/design.json b/design.json || true) > "$start/design.diff"
if [ -s "$start/design.diff" ]; then
  { echo "diff -uN a/design.json b/design.json"; cat "$start/design.diff"; } >> "$start/tb.diff"
fi
sed -E 's/^((---|\+\+\+) [^\t]+)\t.*$/\1/' "$start/tb.diff" > "$patch_file"
if [ -s "$patch_file" ]; then
  echo "eco/long/tb.patch: $(grep -c '^+++ ' "$patch_file") files"
else
  rm "$patch_file"
  echo "eco/long/tb.patch: no change, removed"
fi
