#!/bin/sh
# Usage: content_hash.sh STAMP FILE...
# Rewrites STAMP only when the content of the files (or the list itself) has changed, so make reruns a stage on a
# change of content and not of dates.
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
    [ -f "$file" ] || { echo "content_hash.sh: $file is missing" >&2; exit 1; }
done
sha256sum "$@" > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
else
    mv "$stamp.new" "$stamp"
fi
