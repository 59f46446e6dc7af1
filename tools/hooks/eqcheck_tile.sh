#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# eqcheck_tile.sh : eqcheck of the placed tile netlist against the RTL
# ---------------------------------------------------------------------------
set -euo pipefail

for name in SYNTH PNR EQUIV TILE_DIR TILE_TOP TILE_RTL TILE_STAGE LIB_FILES THREADS; do
  if [ -z "${!name:-}" ]; then
    echo "eqcheck_tile.sh: $name is not set" >&2
    exit 2
  fi
done

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one below.
work=$(realpath "$TILE_DIR")
inputs=eqcheck
rm -rf "$work/$inputs"
mkdir -p "$work/$inputs"

# ---------------------------------------------------------------------------
# Reference and netlist
# ---------------------------------------------------------------------------
# The reference is the RTL in word-level cells. scan_out is tied low there and
# driven by the chains in the netlist, so both lose it; scan_en is held at 0.
libs=()
for lib in $LIB_FILES; do
  libs+=(--lib "$lib")
done
$SYNTH ref --top "$TILE_TOP" "${libs[@]}" --remove-port scan_out \
  --findings "$work/$inputs/ref.findings" --threads "$THREADS" \
  -o "$work/$inputs/ref.v" $TILE_RTL

TILE_NETLIST="$work/$inputs/net.v" \
  $PNR -exit -no_splash -threads "$THREADS" tools/hooks/eq_netlist.tcl

# The proof is strict: the netlist must agree whatever an x of the
# reference holds. A z is written there as x as well, and is refused.
if grep -Eq '^z\b' "$work/$inputs/ref.findings"; then
  echo "eqcheck_tile.sh: the reference has z values:" >&2
  grep -E '^z\b' "$work/$inputs/ref.findings" >&2
  exit 1
fi

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------
{
  echo "input_paths:"
  echo "  - ['$inputs/ref.v', '$inputs/ref.v.boxes']"
  echo "  - ['$inputs/net.v', '$inputs/ref.v.boxes']"
  echo "verilog_design1_top: '$TILE_TOP'"
  echo "verilog_design2_top: '$TILE_TOP'"
  echo "liberty_files: [$(printf "'%s', " $LIB_FILES | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "hints: ['1_synth.hints']"
  echo "clock_gates: as_enables"
  echo "threads: $THREADS"
  echo "budget_wall_s: ${EQCHECK_WALL_S:-1800}"
  echo "report_json: '$inputs/report.json'"
  echo "log_file: '$inputs/eqcheck.log'"
} > "$work/$inputs/job.yaml"

cd "$work"
$EQUIV --config "$inputs/job.yaml"
