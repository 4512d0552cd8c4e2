#!/bin/sh
# usage: model_check.sh VIEWS REPOSITORY [OUTPUT]
set -eu
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 VIEWS REPOSITORY [OUTPUT]" >&2
  exit 2
fi
scripts=$(cd "$(dirname "$0")" && pwd)
views=$(cd "$1" && pwd)
repository=$(cd "$2" && pwd)
output=${3:-$PWD/model_check}
mkdir -p "$output"
output=$(cd "$output" && pwd)
rm -f "$output"/flat* "$output"/model*

export VIEWS="$views"
export VIEWS_NAME="${VIEWS_NAME:-rtu}"
export PLATFORM_DIR="${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}"
export THREADS="${THREADS:-2}"

# the functional constraints source their parts by paths from the repository's root
cd "$repository"
if ! CHECK_STAGE=flat FIGURES="$output/flat.txt" \
    timeout 900 openroad -no_init -exit "$scripts/model_check.tcl" > "$output/flat.log" 2>&1; then
  grep -v 'STA-1212' "$output/flat.log" | tail -5
  echo "FAIL flat timing, see $output/flat.log" >&2
  exit 1
fi
if ! CHECK_STAGE=model FIGURES="$output/model.txt" FLAT_FIGURES="$output/flat.txt" \
    timeout 300 openroad -no_init -exit "$scripts/model_check.tcl" > "$output/model.log" 2>&1; then
  if grep -q '^Figure ' "$output/model.log"; then
    sed -n '/^Figure /,$p' "$output/model.log"
  else
    tail -5 "$output/model.log"
  fi
  echo "FAIL timing model, see $output/model.log" >&2
  exit 1
fi
cat "$output/model_table.txt"
echo
echo "Views in $views:"
(cd "$views" && sha256sum "$VIEWS_NAME.v" "$VIEWS_NAME.spef" "$VIEWS_NAME.lef" "${VIEWS_NAME}_slow.lib")
