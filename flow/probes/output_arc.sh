#!/usr/bin/env bash
# Output arc probe sweep
#
# Usage: output_arc.sh PIN DRIVER-CELL LENGTH...
# Needs PROBE_DIR, PROBE_LIBERTY (the slow corner's cells and macros), and
# the routed engine: PROBE_ENGINE_NETLIST and PROBE_ENGINE_SPEF as the flat
# checks write them, PROBE_ENGINE_DB, PROBE_ENGINE_DB_SPEF, PROBE_ENGINE_SDC,
# and PROBE_ENGINE_LIBERTY, its slow view. PROBE_CLOCK_SLEW sets the clock's
# edge at the engine pin (0 ps unless given). A DRIVER-CELL other than "as-built"
# swaps the pin's output buffer PROBE_DRIVER in both the view and the netlist.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
pin=$1
cell=$2
shift 2
mkdir -p "$PROBE_DIR"

# Swap the driver in both views
if [ "$cell" != as-built ]; then
    echo "output_arc: writing the view with $PROBE_DRIVER as $cell"
    PROBE_DRIVER_CELL=$cell openroad -no_splash -threads 2 -exit "$here/output_arc_view.tcl" \
        > "$PROBE_DIR/view.log" 2>&1 || { tail -5 "$PROBE_DIR/view.log"; exit 1; }
    export PROBE_ENGINE_LIBERTY=$PROBE_DIR/csum_engine_probe.lib
    sed "s/^\( *\)[A-Za-z0-9_]* $PROBE_DRIVER /\1$cell $PROBE_DRIVER /" "$PROBE_ENGINE_NETLIST" \
        > "$PROBE_DIR/csum_engine_probe.v"
    grep -q "$cell $PROBE_DRIVER " "$PROBE_DIR/csum_engine_probe.v" || { echo "output_arc: $PROBE_DRIVER not found"; exit 1; }
    export PROBE_ENGINE_NETLIST=$PROBE_DIR/csum_engine_probe.v
fi

# Time each length flat and as the view
printf "%-8s %-6s %10s %10s %10s\n" length edge flat view view-flat
for length in "$@"; do
    python3 "$here/output_arc_net.py" "$pin" "$length" --out "$PROBE_DIR" > /dev/null
    export PROBE_WIRE_FF=$(sed -n 's/^\*D_NET w //p' "$PROBE_DIR/probe.spef")
    for view in flat liberty; do
        PROBE_VIEW=$view sta -no_splash -exit "$here/output_arc.tcl" > "$PROBE_DIR/$view.log" 2>&1 \
            || { tail -5 "$PROBE_DIR/$view.log"; exit 1; }
    done
    for edge in rise fall; do
        flat=$(sed -n "s/^output_arc: flat $edge arrival \(.*\) ps$/\1/p" "$PROBE_DIR/flat.log")
        view=$(sed -n "s/^output_arc: liberty $edge arrival \(.*\) ps$/\1/p" "$PROBE_DIR/liberty.log")
        [ -n "$flat" ] && [ -n "$view" ] || { echo "output_arc: no arrival at $length um"; exit 1; }
        printf "%-8s %-6s %10s %10s %10.1f\n" "$length" "$edge" "$flat" "$view" "$(echo "$view - $flat" | bc -l)"
    done
done
