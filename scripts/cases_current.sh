#!/usr/bin/env bash
# ==============================================================================
# cases_current.sh
# Generated test cases match their generator
# ==============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

fresh=build/cases
rm -rf "$fresh"
python3 model/gen_cases.py --quiet --output "$fresh"

# A folder with a README holds inputs of the project's own checks, written by
# hand, and is not the generator's
excluded=()
for readme in tests/cases/*/README; do
  [ -e "$readme" ] || continue
  folder=$(basename "$(dirname "$readme")")
  if [ -e "$fresh/$folder" ]; then
    echo "cases: $folder is written by the generator and has a README" >&2
    exit 1
  fi
  excluded+=(-x "$folder")
done
diff -r -q "${excluded[@]}" tests/cases "$fresh"
