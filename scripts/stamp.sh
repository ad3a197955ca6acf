#!/bin/sh
# Rewrite a stamp only when the content of its inputs changed, so that make
# redoes a stage on a change of content and not of dates.
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$(for file in "$@"; do echo "$file"; cat "$file"; done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
    echo "$new" > "$stamp"
fi
