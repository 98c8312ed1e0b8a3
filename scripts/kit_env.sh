#!/usr/bin/env bash
# Kit variables for running a check by hand

# Print the Makefile's own values, so that a hand run reads what the flow reads:
#   eval "$(scripts/kit_env.sh)"
set -euo pipefail
cd "$(dirname "$0")/.."
make -s --no-print-directory -f Makefile -f /dev/stdin kit-env <<'MAKE'
kit-env:
	@$(foreach name,PLATFORM_DIR SLOW_LIBS FAST_LIBS TYP_LIBS TECH_LEF CELL_LEFS MACRO_LEF,echo 'export $(name)="$($(name))"';)
MAKE
