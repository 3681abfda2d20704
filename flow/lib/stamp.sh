#!/bin/sh
# Rewrites the stamp $1 only when the content hash of the other arguments changes
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
hash=$(for file in "$@"; do [ "$file" = FORCE ] || sha256sum "$file"; done | sha256sum | cut -d' ' -f1)
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ] && exit 0
echo "$hash" > "$stamp"
