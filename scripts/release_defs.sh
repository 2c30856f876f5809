#!/usr/bin/env bash
# ==============================================================================
# release_defs.sh
# Final DEFs of released layouts against their checksums
# ==============================================================================
set -uo pipefail
top=$(cd "$(dirname "$0")/.." && pwd)

root=$top
sums=$top/signoff/release_defs.sha256
while [ $# -gt 0 ]; do
  case $1 in
    --root) root=${2:?--root needs a folder}; shift 2 ;;
    --sums) sums=${2:?--sums needs a file}; shift 2 ;;
    *) echo "usage: $0 [--root DIR] [--sums FILE]" >&2; exit 2 ;;
  esac
done

if [ ! -s "$sums" ]; then
  echo "FAIL $sums: missing or empty"
  exit 1
fi

# ------------------------------------------------------------------------------
# Each recorded file
# ------------------------------------------------------------------------------

checked=0
failed=0
printf '%-28s %-64s %-64s %s\n' file recorded found verdict
while IFS= read -r line || [ -n "$line" ]; do
  if [[ ! $line =~ ^([0-9a-f]{64})\ [\ *](.+)$ ]]; then
    echo "FAIL $sums: cannot read: $line"
    failed=$((failed + 1))
    continue
  fi
  recorded=${BASH_REMATCH[1]}
  file=${BASH_REMATCH[2]}
  checked=$((checked + 1))

  if [ ! -f "$root/$file" ]; then
    printf '%-28s %-64s %-64s %s\n' "$file" "$recorded" - MISSING
    failed=$((failed + 1))
    continue
  fi

  found=$(sha256sum "$root/$file" | cut -d' ' -f1)
  if [[ ! $found =~ ^[0-9a-f]{64}$ ]]; then
    printf '%-28s %-64s %-64s %s\n' "$file" "$recorded" - UNREAD
    failed=$((failed + 1))
  elif [ "$found" = "$recorded" ]; then
    printf '%-28s %-64s %-64s %s\n' "$file" "$recorded" "$found" pass
  else
    printf '%-28s %-64s %-64s %s\n' "$file" "$recorded" "$found" CHANGED
    failed=$((failed + 1))
  fi
done < "$sums"

if [ "$checked" -eq 0 ]; then
  echo "FAIL $sums: no checksum"
  failed=$((failed + 1))
fi

echo "root $root: $checked files checked, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "release_defs: FAIL"
  exit 1
fi
echo "release_defs: PASS"
