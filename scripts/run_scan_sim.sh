#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
make --no-print-directory -f tools/scan.mk scan-sim "$@"
