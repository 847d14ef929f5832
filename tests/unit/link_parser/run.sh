#!/usr/bin/env bash
# link front and container parser unit test
set -euo pipefail
cd "$(dirname "$0")/../../.."
python3 tests/unit/link_parser/test_link_parser.py "$@"
