#!/bin/sh
# usage: flow/stamp.sh STAMP FILE... < settings
# Rewrites STAMP only when the hash of the settings and of the files' contents changes, so that make
# redoes a stage on a change of content and not of date.
set -eu

stamp=$1
shift

hash=$( (cat; for file in "$@"; do echo "$file"; cat "$file"; done) | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" > "$stamp"
fi
