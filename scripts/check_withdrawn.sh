#!/usr/bin/env bash
# ============================================================================
# check_withdrawn.sh  Fails on netlists that instance the withdrawn SRAM
# ============================================================================
set -euo pipefail

withdrawn=fakeram_256x128

if [ "$#" -eq 0 ]; then
    echo "usage: $0 NETLIST.v..." >&2
    echo "WITHDRAWN FAIL: no netlist given" >&2
    exit 1
fi

status=0
for netlist in "$@"; do
    if [ ! -s "$netlist" ]; then
        echo "WITHDRAWN FAIL: $netlist is missing or empty"
        status=1
        continue
    fi
    if ! grep -q '^[[:space:]]*module[[:space:]]' "$netlist"; then
        echo "WITHDRAWN FAIL: $netlist holds no module"
        status=1
        continue
    fi

    # A cell line starts with the cell name, then a parameter list or the
    # instance name. Escaped names are matched too.
    found=$(grep -nE "^[[:space:]]*\\\\?${withdrawn}([[:space:]]|#|\$)" "$netlist" || true)
    if [ -n "$found" ]; then
        count=$(printf '%s\n' "$found" | wc -l)
        echo "WITHDRAWN FAIL: $netlist instances $withdrawn $count times"
        printf '%s\n' "$found" | head -5 | sed "s|^|  $netlist:|"
        status=1
    else
        echo "WITHDRAWN PASS: $netlist"
    fi
done

exit "$status"
