#!/usr/bin/env bash
# Renamed copies of RTL files
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: rename_modules.sh PREFIX OUT_DIR FILE..." >&2
  exit 2
fi
prefix=$1
out=$2
shift 2

# Collect the modules that the files define.
modules=$(sed -n 's/^[[:space:]]*module[[:space:]]\+\([A-Za-z_][A-Za-z0-9_$]*\).*/\1/p' "$@" | sort -u)
if [ -z "$modules" ]; then
  echo "rename: no module in $*"
  exit 1
fi

# Prefix every whole-word use of those names: declarations, instances and
# the comments that name them.
script=$(mktemp)
trap 'rm -f "$script"' EXIT
for name in $modules; do
  echo "s/\\b$name\\b/$prefix$name/g" >> "$script"
done

rm -rf "$out"
mkdir -p "$out"
for file in "$@"; do
  sed -f "$script" "$file" > "$out/$(basename "$file")"
done

# Check that no old name is left as a module or instance.
left=$(grep -hoE "^[[:space:]]*(module[[:space:]]+)?($(echo $modules | tr ' ' '|'))[[:space:]]" "$out"/*.v || true)
if [ -n "$left" ]; then
  echo "rename: names left unchanged in $out: $left"
  exit 1
fi
echo "rename: $(echo "$modules" | wc -w) modules of $# files prefixed with $prefix in $out"
