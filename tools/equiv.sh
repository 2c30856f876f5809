#!/usr/bin/env bash
# ==============================================================================
# equiv.sh
# eqcheck of a ptpm netlist against the RTL
# ==============================================================================
set -euo pipefail

# Words: routed netlist source hints work sources, or synthesized netlist
# hints work sources. The source is the synthesized netlist that the layout
# started from, or none for a routed netlist of another build.
kind=$1
netlist=$(realpath "$2")
shift 2
layout_source=none
if [[ $kind == routed ]]; then
  [[ $1 == none ]] || layout_source=$(realpath "$1")
  shift
fi
hints=$(realpath "$1")
mkdir -p "$2/in"
work=$(realpath "$2")
shift 2
sources=()
for source in "$@"; do
  sources+=("$(realpath "$source")")
done

lib_dir=$(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM")
srams=(fakeregfile_64x64 fakeram7_256x256 fakeram_256x64)
threads=${THREADS:-8}

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

# The RTL instantiates only ICGx2 and the SRAMs from the kit
reference_libraries=(--lib "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
for sram in "${srams[@]}"; do
  reference_libraries+=(--lib "$lib_dir/$sram.lib")
done

# Layout stitches the chains onto scan_out, which the RTL ties low
removed_ports=()
if [[ $kind == routed ]]; then
  removed_ports=(--remove-port scan_out)
fi

gatesyn ref --top ptpm "${reference_libraries[@]}" "${removed_ports[@]}" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 4; }

# ------------------------------------------------------------------------------
# Netlist copies
# ------------------------------------------------------------------------------

# Fillers and taps have no pins and no Liberty view. They are dropped here
# so that no_guess can refuse any other cell that nothing defines.
copy_netlist() {
  python3 - "$1" "$2" "$kind" <<'EOF'
import re
import sys

source, target, kind = sys.argv[1:]
pinless = re.compile(r"^\s*\S+\s+\S+\s*\(\);$")

with open(source) as netlist:
    text = netlist.read()

if kind == "routed":
    header, close, body = text.partition(");")
    header = re.sub(r"\bscan_out\s*,\s*|,\s*scan_out\b", "", header, count=1)
    body, count = re.subn(r"^(\s*)output\s+\[15:0\]\s+scan_out;", r"\1wire [15:0] scan_out;",
                          body, count=1, flags=re.M)
    if count != 1:
        sys.exit("no output scan_out in " + source)
    text = header + close + body

with open(target, "w") as copy:
    copy.writelines(line for line in text.splitlines(True) if not pinless.match(line))
EOF
}

copy_netlist "$netlist" "$work/in/net.v"
if [[ $layout_source != none ]]; then
  copy_netlist "$layout_source" "$work/in/synth.v"
fi

# ------------------------------------------------------------------------------
# Jobs
# ------------------------------------------------------------------------------

libraries=()
for vt in RVT LVT SLVT; do
  libraries+=(
    "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
  )
done
for sram in "${srams[@]}"; do
  libraries+=("$lib_dir/$sram.lib")
done
library_list=$(printf "'%s', " "${libraries[@]}")

# Arguments: job name, wall budget in seconds
common_keys() {
  echo "verilog_design1_top: 'ptpm'"
  echo "verilog_design2_top: 'ptpm'"
  echo "liberty_files: [${library_list%, }]"
  echo "no_guess: true"
  echo "clock: ['clk_core', 'clk_host']"
  echo "control_rule: off"
  if [[ $kind == routed ]]; then
    echo "constants: {scan_en: 0}"
  fi
  echo "budget_wall_s: $2"
  echo "threads: $threads"
  echo "report_json: $1.json"
  echo "log_file: $1_eqcheck.log"
}

# Synthesized against routed, register by register. Two runs of synthesis
# may store a register differently, so this job fails on a layout of another
# build even where the RTL job passes.
rm -f "$work"/{layout,rtl}.{yaml,json,log} "$work"/{layout,rtl}_eqcheck.log
if [[ $layout_source != none ]]; then
  {
    echo "input_paths: ['in/synth.v', 'in/net.v']"
    echo "mode: strict"
    echo "registers: paired"
    common_keys layout 300
  } > "$work/layout.yaml"
fi

# RTL against the netlist, guided by the stages of synthesis
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "hints: ['$hints']"
  common_keys rtl 600
} > "$work/rtl.yaml"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Only exit 0 passes. A real difference against the RTL mostly ends as 2 (no
# answer) at the budget, so the quick layout job runs first and names the cell.
cd "$work"
for job in layout rtl; do
  [[ -f $job.yaml ]] || continue
  status=0
  eqcheck --config "$job.yaml" > "$job.log" 2>&1 || status=$?
  echo "$job: $(grep -m1 'Verdict:' "$job.log" | sed 's/.*Verdict: //' || tail -1 "$job.log")"
  if [[ -f $job.json ]]; then
    python3 -c 'import json, sys; r = json.load(open(sys.argv[1]))["resources"]; print("%s: wall %.0f s, peak memory %d MB" % (sys.argv[2], r["wall_s"], r["peak_rss_mb"]))' "$job.json" "$job"
  fi
  if ((status != 0)); then
    grep 'diagnosis:' "$job.log" | sed 's/.*diagnosis: /  /' | head -8 || true
    exit "$status"
  fi
done
