#!/bin/sh
# Rewrites $1 only when the content of the files after it has changed, so that make redoes a stage by content.
out=$1
shift
mkdir -p "$(dirname "$out")"
sha256sum "$@" > "$out.new"
if cmp -s "$out.new" "$out"; then
    rm -f "$out.new"
else
    mv "$out.new" "$out"
fi
