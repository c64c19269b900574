#!/bin/bash
# usage: split_views.sh VIEWS_DIR LIMITS_DIR
# The tile's timing views as sign-off reads them, with the output capacitance limits, go to
# LIMITS_DIR for the routed ECO; the copies in VIEWS_DIR, which placement to detailed routing
# read, lose those limits. Applied from placement on, the limits had repair buffer 863 more tile
# outputs, and top run 18's global route then needed 42 congestion iterations (48 minutes), and
# its first incremental route after repair had not ended after 50 minutes. The ECO's repair on
# the extracted wires buffers the outputs that the limits catch (top run 19).
set -euo pipefail
views=${1:?views folder}
limits=${2:?limits folder}
rm -rf "$limits"
mkdir -p "$limits"
cp "$views"/rate_tile.lef "$views"/rate_tile_*.lib "$limits"/
for lib in "$views"/rate_tile_slow.lib "$views"/rate_tile_fast.lib "$views"/rate_tile_typical.lib; do
    count=$(grep -c '^\s*max_capacitance : ' "$lib" || true)
    if [ "$count" -eq 0 ]; then
        echo "split_views: no output capacitance limit in $lib" >&2
        exit 1
    fi
    sed -i '/^\s*max_capacitance : /d' "$lib"
    echo "split_views: $count output capacitance limits kept in $limits/$(basename "$lib") and left out of $lib"
done
