#!/bin/bash
# Usage: tests/cases/eco_netlist/run.sh BUILD TECH_DIR [THREADS]
set -e
cd "$(dirname "$0")/../../.."
make --no-print-directory eco_netlist_case eco_netlist_fault eco_netlist_proof_fault \
  BUILD="$1" TECH_DIR="$2" THREADS="${3:-8}" ${ECO_BASE:+ECO_BASE=$ECO_BASE} ${ECO_BASE_SYNTH:+ECO_BASE_SYNTH=$ECO_BASE_SYNTH}
