#!/bin/sh
# Host package against the documents, and end to end with a stand-in card on 127.0.0.1
set -e
cd "$(dirname "$0")/../../.."
PYTHONPATH=host:model:tests/unit/host "${PYTHON:-python3}" - <<'PY'
import sys
import unittest

suite = unittest.defaultTestLoader.discover("tests/unit/host", top_level_dir="tests/unit/host")
count = suite.countTestCases()
result = unittest.TextTestRunner(verbosity=1).run(suite)
# A suite that found no tests, or fewer than it has, must not pass
if count < 85 or result.testsRun != count:
    print("FAIL host: %d tests found, %d run" % (count, result.testsRun))
    sys.exit(1)
if not result.wasSuccessful():
    sys.exit(1)
print("PASS host: %d tests" % count)
PY
