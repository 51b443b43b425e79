#!/bin/bash
# Kit's extra DRC rules on the routed top
#
# Usage: scripts/drc_extra_rules.sh [JOBS]
#
# The top's sign-off configuration runs the kit's main rules only, because
# the extra rules' decks run flat on one core each and took 10 to 22 GB
# apiece on this die beside the rest of a sign-off run. This runs the drc
# check alone with the extra rules, on JOBS decks at a time (2 by default),
# from a copy of the configuration in which only that setting differs.

set -euo pipefail
cd "$(dirname "$0")/.."

jobs=${1:-2}
out=build/signoff/machias_bf_extra_rules
config=build/signoff/machias_bf_extra_rules.toml
mkdir -p build/signoff

# Write the configuration with the extra rules on
if ! grep -q '^extra_rules = false$' signoff/machias_bf.toml; then
  echo "drc_extra_rules: signoff/machias_bf.toml has no 'extra_rules = false' line to turn on" >&2
  exit 1
fi
sed 's/^extra_rules = false$/extra_rules = true/' signoff/machias_bf.toml > "$config"

echo "drc_extra_rules: signoff drc with the extra rules, $jobs decks at a time"
signoff run "$config" --only drc -j "$jobs" --out "$out"
