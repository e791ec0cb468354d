#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
BUILD=${BUILD:-build}
rm -f "$BUILD/buf/sym_buffers_tb.log" "$BUILD/buf/weight_store_tb.log"
make -C tests/buf lint sim mux
