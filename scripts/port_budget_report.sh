#!/bin/bash
# Partition port budgets on the linked levels

set -euo pipefail

# Link both levels as for flat timing, then hold each partition pin to its budget
root=$(cd "$(dirname "$0")/.." && pwd)
exec "$root/scripts/flat_timing.sh" --report "$root/scripts/port_budget_report.tcl" --out "$root/build/flat/budgets" "$@"
