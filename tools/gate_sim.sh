#!/bin/sh
# Gate-level simulation

# Modules of the first list win over library modules of the same name.
set -eu
sources=$1
libraries=$2
tops=$3
shift 3
set -- $(sed 's/^/-v /' "$libraries") "$@"
for top in $(echo "$tops" | tr , ' '); do
  set -- --top "$top" "$@"
done
exec poppy sim $(cat "$sources") -nospecify --threads 4 "$@"
