#!/bin/bash
# Write eco/PART.patch from a working copy of the base folders.
# usage: eco/make_patches.sh WORK_COPY [PART ...]   (PART: rtl, model or tb; rtl and model by default)
#
# WORK_COPY/PART holds the patched files and WORK_COPY/.base/PART the base files
# they were made from. Base changes since then are merged into the working copy
# first, so that a patch never undoes them. A merge that conflicts stops here.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(cd "$1" && pwd)
shift
if [ $# -eq 0 ]; then
  set -- rtl model
fi

merge_base_changes() {
  local part=$1
  local file old new mine merged
  if [ ! -d "$work/.base/$part" ]; then
    mkdir -p "$work/.base"
    cp -r "$root/$part" "$work/.base/$part"
    return
  fi
  for file in $( (cd "$root/$part" && find . -type f; cd "$work/.base/$part" && find . -type f) | sort -u); do
    old=$work/.base/$part/$file
    new=$root/$part/$file
    mine=$work/$part/$file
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
        echo "$part/$file: the base change conflicts with the working copy; merge it by hand" >&2
        exit 1
      fi
      mv "$merged" "$mine"
      echo "$part/$file: base change merged"
    else
      echo "$part/$file: added or removed on both sides; merge it by hand" >&2
      exit 1
    fi
  done
  rm -rf "$work/.base/$part"
  cp -r "$root/$part" "$work/.base/$part"
}

# The patch is taken between a/ and b/ links, so that it applies with patch -p1
# from the project's root, and without timestamps, so that a rerun changes nothing.
write_patch() {
  local part=$1
  local pair
  pair=$(mktemp -d)
  ln -s "$root" "$pair/a"
  ln -s "$work" "$pair/b"
  (cd "$pair" && diff -ruN -x __pycache__ -x '*.pyc' "a/$part" "b/$part" || true) \
    | sed -E -e 's/^((---|\+\+\+) [^\t]+)\t.*$/\1/' -e "s/^diff -ruN -x __pycache__ -x '[*].pyc' /diff -ruN /" > "$root/eco/$part.patch"
  rm -rf "$pair"
  if [ -s "$root/eco/$part.patch" ]; then
    echo "eco/$part.patch: $(grep -c '^+++ ' "$root/eco/$part.patch") files"
  else
    rm "$root/eco/$part.patch"
    echo "eco/$part.patch: no change, removed"
  fi
}

for part in "$@"; do
  merge_base_changes "$part"
  write_patch "$part"
done
