#!/bin/sh
# ============================================================================
# congestion.sh : congestion maps and demand by net group
# ============================================================================

# Usage: congestion.sh LAYOUT_DIR ROUTE_DRC_REPORT OUT_DIR
set -e
layout=$1
markers=$2
out=$3
here=$(dirname "$0")
mkdir -p "$out/data" "$out/images"

openroad -python -exit "$here/dump_global_route.py" "$layout/global_route.odb" "$out/data"
openroad -python -exit "$here/dump_routed.py" "$layout/routed.odb" "$out/data"
openroad -python -exit "$here/dump_crossings.py" "$layout/routed.odb" "$out/data"
"$PYTHON_EXE" "$here/classify_demand.py" "$out/data" "$markers" "$out/data"
"$PYTHON_EXE" "$here/render_maps.py" "$out/data" "$out/images"
