#!/bin/sh
# The stamp is replaced only when its text changes, so that its date moves
# with the content of the inputs and never with their dates alone.
set -eu

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
list=$(mktemp "$stamp.XXXXXX")

for input in "$@"; do
  case $input in
    *=*) printf '%s\n' "$input" ;;
    *) sha256sum "$input" ;;
  esac
done >"$list"

if cmp -s "$list" "$stamp"; then
  rm "$list"
else
  chmod 644 "$list"
  mv "$list" "$stamp"
fi
