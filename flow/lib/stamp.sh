#!/bin/sh
# stamp.sh STAMP FILE...: rewrite STAMP only when the content of the files
# or of $STAMP_SETTINGS has changed, so make reruns a stage on content.
stamp=$1
shift
sums=$(sha256sum "$@") || exit 1
hash=$(printf '%s\n%s\n' "$STAMP_SETTINGS" "$sums" | sha256sum | cut -d' ' -f1)
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ] && exit 0
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
