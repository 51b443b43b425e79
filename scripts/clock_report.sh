#!/bin/bash
# Clock skew and insertion delay by level

set -euo pipefail

# Link both levels as for flat timing, then report the clock arrivals
root=$(cd "$(dirname "$0")/.." && pwd)
exec "$root/scripts/flat_timing.sh" --report "$root/scripts/clock_report.tcl" --out "$root/build/flat/clock" "$@"
