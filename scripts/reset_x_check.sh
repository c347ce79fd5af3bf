#!/bin/bash
# =============================================================================
# reset_x_check.sh : Icarus four-state check of control outputs after reset
# =============================================================================

set -euo pipefail

# Output folder, and a source root with design.json, rtl/ and tb/
root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${1:-$root/build/reset_x_check}")
source_root=$(realpath "${2:-$root}")

# Kit cell models come from the platform at run time
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
command -v iverilog >/dev/null
command -v vvp >/dev/null

mkdir -p "$out"
cd "$source_root"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

iverilog -g2012 -o "$out/reset_x_check.vvp" -s reset_x_check \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  rtl/macro/fakeregfile_64x64.sv \
  "${rtl[@]}" \
  tb/reset_x_check.sv \
  > "$out/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$out/compile.log" | tail -20; exit 1; }

vvp -n "$out/reset_x_check.vvp" > "$out/run.log" 2>&1 || true
cat "$out/run.log"

# Pass only on the check's own verdict
grep -qx "RESET X CHECK PASS" "$out/run.log"
