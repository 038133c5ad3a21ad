#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../../.."
"${PYTHON:-python3}" tests/unit/top/test_checks.py
