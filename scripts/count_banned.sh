#!/bin/bash
# Banned cell count
#
# Usage: scripts/count_banned.sh BANNED_LIST NETLIST...

set -u
banned_list=$1
shift

if [ ! -s "$banned_list" ]; then
    echo "FAIL banned cells: no banned list at $banned_list"
    exit 1
fi

failed=0
for netlist in "$@"; do
    if [ ! -s "$netlist" ]; then
        echo "FAIL banned cells: no netlist at $netlist"
        failed=1
        continue
    fi
    echo "counting banned cells in $netlist"
    total=0
    while read -r master; do
        [ -n "$master" ] || continue
        count=$(grep -cE "^[[:space:]]*$master[[:space:]]+[^[:space:]]+[[:space:]]*\(" "$netlist")
        echo "  $master $count"
        total=$((total + count))
    done < "$banned_list"
    if [ "$total" -gt 0 ]; then
        echo "FAIL banned cells: $total instances in $netlist"
        failed=1
    else
        echo "PASS banned cells: none in $netlist"
    fi
done
exit $failed
