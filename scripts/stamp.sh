#!/bin/sh
# Content stamp for a flow stage
# Rewrites the stamp only when the inputs' content has changed, so that a
# fresh checkout, whose files all carry new dates, does not redo a stage.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sums=$(sha256sum "$@")
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sums" ]; then
    exit 0
fi
echo "stamp: inputs of $(basename "$stamp" .inputs) changed"
printf '%s\n' "$sums" > "$stamp"
