#!/bin/bash
# Write eco/PART.patch from a working copy of the base folders.
# usage: eco/make_patches.sh [-b BASE] [-o PATCH_DIR] WORK_COPY [PART ...]
#   PART: rtl, model or tb; rtl and model by default
#   BASE: the folder that holds the base folders, the project's root by default
#   PATCH_DIR: where the patches go, eco by default
# Stepping C's patches are taken against stepping B's sources:
#   eco/make_patches.sh -b build/eco/src -o eco/c WORK_COPY
#
# WORK_COPY/PART holds the patched files and WORK_COPY/.base/PART the base files
# they were made from. Base changes since then are merged into the working copy
# first, so that a patch never undoes them. A merge that conflicts stops here.
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
root=$project
patch_dir=$project/eco
while getopts b:o: option; do
  case $option in
    b) root=$(cd "$OPTARG" && pwd) ;;
    o) mkdir -p "$OPTARG" && patch_dir=$(cd "$OPTARG" && pwd) ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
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
    | sed -E -e 's/^((---|\+\+\+) [^\t]+)\t.*$/\1/' -e "s/^diff -ruN -x __pycache__ -x '[*].pyc' /diff -ruN /" > "$patch_dir/$part.patch"
  rm -rf "$pair"
  name=${patch_dir#"$project"/}/$part.patch
  if [ -s "$patch_dir/$part.patch" ]; then
    echo "$name: $(grep -c '^+++ ' "$patch_dir/$part.patch") files"
  else
    rm "$patch_dir/$part.patch"
    echo "$name: no change, removed"
  fi
}

for part in "$@"; do
  merge_base_changes "$part"
  write_patch "$part"
done
