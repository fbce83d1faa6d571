#!/usr/bin/env bash
# Withdrawn SRAM check
set -uo pipefail

withdrawn=fakeram7_256x256

if (($# == 0)); then
    echo "check_withdrawn: FAIL, no netlist, DEF or GDS given"
    exit 1
fi

# Search each file, GDS as bytes
found=0
for file in "$@"; do
    if [[ ! -r $file || ! -s $file ]]; then
        echo "check_withdrawn: FAIL, cannot read $file"
        exit 1
    fi
    case $file in
        *.gz) count=$(zcat -- "$file" | grep -a -c -- "$withdrawn") ;;
        *) count=$(grep -a -c -- "$withdrawn" "$file") ;;
    esac
    if ((count > 0)); then
        echo "check_withdrawn: $file names $withdrawn on $count lines"
        found=1
    else
        echo "check_withdrawn: $file is clean"
    fi
done

if ((found)); then
    echo "check_withdrawn: FAIL"
    exit 1
fi
echo "check_withdrawn: PASS"
