#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
make -C rtl/sched/tests -j2 lint seeds expect_fail
