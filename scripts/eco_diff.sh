#!/usr/bin/env bash
# ECO patch writer
# Writes the difference between a working copy and the committed files as a patch for patch -p1.
# Text above the first file header of an existing patch is kept.
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 WORK_COPY PATCH DIR..." >&2
    exit 2
fi
work=$1
patch_file=$2
shift 2

# Keep the patch's own header
tmp=$(mktemp)
if [ -f "$patch_file" ]; then
    sed -n '/^--- a\//q;p' "$patch_file" > "$tmp"
fi

# Append one diff for each file that differs
count=0
for path in $( { (cd "$work" && find "$@" -type f); find "$@" -type f; } | sort -u ); do
    status=0
    diff -uN --label "a/$path" --label "b/$path" "$path" "$work/$path" >> "$tmp" || status=$?
    if [ "$status" -eq 1 ]; then
        count=$((count + 1))
        echo "changed: $path"
    elif [ "$status" -gt 1 ]; then
        echo "diff failed on $path" >&2
        exit 1
    fi
done
mv "$tmp" "$patch_file"
echo "wrote $patch_file with $count files"
