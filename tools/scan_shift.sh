#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh
# Scan shift simulation of a stitched netlist in Poppy
# ==============================================================================
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: tools/scan_shift.sh NETLIST CHAIN_LIST WORK_FOLDER" >&2
  exit 2
fi

netlist=$(realpath "$1")
chain_list=$(realpath "$2")
work=$(realpath -m "$3")
cd "$(dirname "$0")/.."

seed=${SCAN_SHIFT_SEED:-1}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell

rm -rf "$work"
mkdir -p "$work/cells"

# A routed netlist holds fillers and taps, which have no pins and no model
grep -vE '^ +(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$' "$netlist" > "$work/netlist.v"
netlist=$work/netlist.v

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit's models come in RVT only. LVT and SLVT get renamed copies here, at
# run time, and never in the repository.
kit_files=()
for group in INVBUF_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020; do
  kit_files+=("$kit/asap7sc7p5t_$group.v")
  for flavour in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$kit/asap7sc7p5t_$group.v" > "$work/cells/${group/RVT/$flavour}.v"
    kit_files+=("$work/cells/${group/RVT/$flavour}.v")
  done
done
kit_files+=("$kit/empty.v")

# Flops and clock gates take the project's own models, without the kit's
# timing checks, which add nothing to a zero-delay shift
own_files=(tb/models/fakeregfile_64x64.sv tb/models/fakeram7_256x256.sv tb/models/fakeram_256x64.sv)
masters=$(grep -oE '^ +(SDFH|ICG|DFFASRHQN)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL) ' "$netlist" | sort -u)
for master in $masters; do
  case $master in
    SDFH*)      model=tb/scan_models/SDFHx1_ASAP7_75t_R.sv ;;
    DFFASRHQN*) model=tb/scan_models/DFFASRHQNx1_ASAP7_75t_R.sv ;;
    ICG*)       model=tb/models/ICGx2_ASAP7_75t_R.sv ;;
  esac
  base=$(basename "$model" .sv)
  if [ "$master" = "$base" ]; then
    own_files+=("$model")
  else
    sed "s/\b$base\b/$master/g" "$model" > "$work/cells/$master.sv"
    own_files+=("$work/cells/$master.sv")
  fi
done

# ------------------------------------------------------------------------------
# Chain lengths
# ------------------------------------------------------------------------------

awk '/^# +[0-9]+ +clk_/ { printf "+length%d=%d\n", $2, $4 }' "$chain_list" > "$work/chains.f"
if [ "$(wc -l < "$work/chains.f")" -ne 16 ]; then
  echo "scan shift: $chain_list does not list 16 chains" >&2
  exit 1
fi

# ------------------------------------------------------------------------------
# File list and run
# ------------------------------------------------------------------------------

{
  for file in "${kit_files[@]}"; do
    echo "-v $file"
  done
  printf '%s\n' "${own_files[@]}"
  echo "$netlist"
  echo tb/ptpm_scan_tb.sv
  echo "-f $work/chains.f"
} > "$work/files.f"

start=$(date +%s)
poppy sim -f "$work/files.f" --top ptpm_scan_tb --seed "$seed" --timescale 1ns/1ps \
  --threads "${THREADS:-4}" > "$work/scan_shift.log" 2>&1 || true
seconds=$(( $(date +%s) - start ))

sed -n '/^chain  clock/,$p' "$work/scan_shift.log"
if [ "$(tail -1 "$work/scan_shift.log")" = "BENCH PASS" ]; then
  echo "scan shift: pass in $seconds s"
else
  grep -m 20 -E 'MISMATCH|error' "$work/scan_shift.log" || tail -20 "$work/scan_shift.log"
  echo "scan shift: FAIL in $seconds s, log $work/scan_shift.log"
  exit 1
fi
