#!/usr/bin/env bash
# Macro kit set-up
set -euo pipefail

platform=${PLATFORM_DIR:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7}
out=${1:-build/kit}
withdrawn=(fakeram7_256x256)

if [[ ! -d $platform/lef || ! -d $platform/lib/NLDM ]]; then
    echo "kit: no macro views under $platform" >&2
    exit 1
fi

# Start from an empty folder
rm -rf "$out"
mkdir -p "$out/lef" "$out/lib"
echo "kit: macro views from $platform"

# Copy the released shapes
removed=0
kept=0
: >"$out/macro_lef.txt"
: >"$out/macro_lib.txt"
for lef in "$platform"/lef/fake*.lef; do
    name=$(basename "$lef" .lef)
    lib=$platform/lib/NLDM/$name.lib
    if [[ " ${withdrawn[*]} " == *" $name "* ]]; then
        echo "kit: removed $name (withdrawn)"
        removed=$((removed + 1))
        continue
    fi
    if [[ ! -f $lib ]]; then
        echo "kit: $name has a LEF but no Liberty" >&2
        exit 1
    fi
    cp "$lef" "$out/lef/"
    cp "$lib" "$out/lib/"
    echo "$out/lef/$name.lef" >>"$out/macro_lef.txt"
    echo "$out/lib/$name.lib" >>"$out/macro_lib.txt"
    kept=$((kept + 1))
done

# Refuse a kit that no longer holds the withdrawn shape
if ((removed != ${#withdrawn[@]})); then
    echo "kit: expected to remove ${withdrawn[*]}, removed $removed" >&2
    exit 1
fi
if grep -rl -e "${withdrawn[0]}" "$out" >/dev/null; then
    echo "kit: ${withdrawn[0]} is still named under $out" >&2
    exit 1
fi

# Write the make include
{
    echo "KIT_PLATFORM := $platform"
    echo "KIT_MACRO_LEFS := $(tr '\n' ' ' <"$out/macro_lef.txt")"
    echo "KIT_MACRO_LIBS := $(tr '\n' ' ' <"$out/macro_lib.txt")"
} >"$out/kit.mk"
echo "kit: $kept macros listed in $out, $removed removed"
