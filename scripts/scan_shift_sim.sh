#!/bin/bash
# =============================================================================
# scan_shift_sim.sh : scan shift simulation of the placed stop and segment
# =============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_build=$root/build/flow
out=$root/build/scan_sim
simulator=verilator
levels=()
declare -A netlist

usage() {
  echo "usage: $0 [--out DIR] [--four-state] [--netlist LEVEL=FILE]... [ring_stop] [updraft_ring]" >&2
  exit 2
}

fail() {
  echo "FAIL $*"
  echo "SCAN SHIFT SIMULATION FAIL"
  exit 1
}

# Options
while (($#)); do
  case $1 in
    --out)                 (($# > 1)) || usage; out=$(realpath -m "$2"); shift 2 ;;
    --four-state)          simulator=icarus; shift ;;
    --netlist)             (($# > 1)) || usage; netlist[${2%%=*}]=$(realpath -m "${2#*=}"); shift 2 ;;
    ring_stop|updraft_ring) levels+=("$1"); shift ;;
    *)                     usage ;;
  esac
done
((${#levels[@]})) || levels=(ring_stop updraft_ring)

# =============================================================================
# Tools and inputs
# =============================================================================

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
[[ -d $platform/lib/NLDM ]] || fail "ASAP7 Liberty not found under $platform"
tools=(openroad yosys)
if [[ $simulator == verilator ]]; then
  tools+=(verilator)
else
  tools+=(iverilog vvp)
fi
for tool in "${tools[@]}"; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done

# The segment is simulated with the stop netlist in its four instances.
needed=("${levels[@]}")
[[ " ${levels[*]} " == *" updraft_ring "* ]] && needed+=(ring_stop)
mapfile -t needed < <(printf '%s\n' "${needed[@]}" | sort -u)
for level in "${needed[@]}"; do
  [[ -f $flow_build/$level/placed.odb ]] || [[ -n ${netlist[$level]:-} ]] \
    || fail "$flow_build/$level/placed.odb is missing, build it first with make $level-place"
  [[ -f $flow_build/$level/scan_chains.txt ]] \
    || fail "$flow_build/$level/scan_chains.txt is missing, build it first with make $level-place"
done

mkdir -p "$out"

# =============================================================================
# Netlists from the placed databases
# =============================================================================

# Well taps have no function and no model, so they are left out.
cat > "$out/write_netlist.tcl" <<'EOF'
read_db $::env(INPUT)
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(OUTPUT)
EOF

for level in "${needed[@]}"; do
  if [[ -n ${netlist[$level]:-} ]]; then
    [[ -f ${netlist[$level]} ]] || fail "netlist ${netlist[$level]} is missing"
    echo "$level: netlist ${netlist[$level]}"
    continue
  fi
  netlist[$level]=$out/$level.v
  INPUT=$flow_build/$level/placed.odb OUTPUT=${netlist[$level]} \
    openroad -no_init -no_splash -threads 2 -exit "$out/write_netlist.tcl" > "$out/${level}_netlist.log" 2>&1 \
    || fail "$level: write_verilog failed, see $out/${level}_netlist.log"
  echo "$level: netlist written from $flow_build/$level/placed.odb"
done

# =============================================================================
# Cell models from the Liberty
# =============================================================================

# read_liberty without -lib gives behavioural modules. The clock gate is
# described by a state table, which it skips, so its model is in tb/.
liberty=()
for vt in LVT RVT SLVT; do
  liberty+=("$platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
            "$platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
            "$platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
            "$platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
            "$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
cells=$out/asap7_cells.v
yosys -q -l "$out/cells.log" \
  -p "read_liberty -ignore_miss_func ${liberty[*]}; proc; opt_clean; write_verilog -noattr $cells" \
  > /dev/null 2>&1 || fail "yosys could not build the cell models, see $out/cells.log"

# =============================================================================
# Simulation by level
# =============================================================================

# Chain lengths and domains as plusargs, with the stop's eight chains
# repeated for each instance in the segment: $(chain_args report copies)
chain_args() {
  awk -v copies="$2" '
    $1 ~ /^[0-9]+$/ {
      for (copy = 0; copy < copies; copy++) {
        printf "+length%d=%d +domain%d=%s ", $1 + 8 * copy, $3, $1 + 8 * copy, $2
      }
    }' "$1"
}

# Sum of the reported chain lengths against the scan flip-flops in a netlist
count_check() {
  local level=$1
  local flops
  local chained
  flops=$(grep -cE '^ *SDFH[^ ]* ' "${netlist[$level]}")
  chained=$(awk '$1 ~ /^[0-9]+$/ { sum += $3 } END { print sum + 0 }' "$flow_build/$level/scan_chains.txt")
  if ((flops == chained)); then
    echo "PASS $level: $flops scan flip-flops, $chained on chains"
  else
    echo "FAIL $level: $flops scan flip-flops, $chained on chains"
    return 1
  fi
}

failed=0
for level in "${levels[@]}"; do
  work=$out/$level
  rm -rf "$work"
  mkdir -p "$work"
  echo
  echo "$level: $simulator"

  # Sources and chain plusargs
  count_check ring_stop || failed=1
  if [[ $level == ring_stop ]]; then
    define=()
    sources=("$cells" "$root/tb/scan_shift_clock_gate.sv" "${netlist[ring_stop]}" "$root/tb/scan_shift_tb.sv")
    plusargs=$(chain_args "$flow_build/ring_stop/scan_chains.txt" 1)
  else
    count_check updraft_ring || failed=1
    define=(-DSEGMENT)
    sources=("$cells" "$root/tb/scan_shift_clock_gate.sv" "$root/rtl/macro/fakeregfile_64x64.sv"
             "${netlist[ring_stop]}" "${netlist[updraft_ring]}" "$root/tb/scan_shift_tb.sv")
    plusargs="$(chain_args "$flow_build/ring_stop/scan_chains.txt" 4) $(chain_args "$flow_build/updraft_ring/scan_chains.txt" 1)"
  fi

  start=$SECONDS
  if [[ $simulator == verilator ]]; then
    # The stop is verilated once as its own block and used four times in the
    # segment. Its registered ring outputs then look like a loop through the
    # top, which UNOPTFLAT reports and which is not one.
    options=()
    if [[ $level == updraft_ring ]]; then
      printf '`verilator_config\nhier_block -module "ring_stop"\n' > "$work/hierarchy.vlt"
      options=(--hierarchical -Wno-UNOPTFLAT "$work/hierarchy.vlt")
    fi
    # Unoptimized C++ builds in half the time and still runs in seconds.
    timeout 1800 verilator --binary --timing -j 2 --threads 1 --timescale 1ns/1ps \
      --top-module scan_shift_tb --x-initial unique -Wno-PINMISSING "${define[@]}" "${options[@]}" \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir "$work/obj" \
      "${sources[@]}" > "$work/build.log" 2>&1
    status=$?
    built=$SECONDS
    if ((status == 0)); then
      # The flip-flops start in a random state, so that a stage that is not
      # fed from scan_in shows up as wrong bits.
      timeout 900 "$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+1 $plusargs \
        > "$work/run.log" 2>&1
    fi
  else
    timeout 1800 iverilog -g2012 -s scan_shift_tb "${define[@]}" -o "$work/scan_shift.vvp" \
      "${sources[@]}" > "$work/build.log" 2>&1
    status=$?
    built=$SECONDS
    if ((status == 0)); then
      timeout 7200 vvp -n "$work/scan_shift.vvp" $plusargs > "$work/run.log" 2>&1
    fi
  fi
  if ((status != 0)); then
    tail -20 "$work/build.log"
    echo "FAIL $level: $simulator build failed, see $work/build.log"
    failed=1
    continue
  fi

  # Verdict
  grep -E '^(PASS|FAIL)' "$work/run.log"
  echo "$level: build $((built - start)) s, shift $((SECONDS - built)) s"
  if ! grep -qx 'SCAN SHIFT PASS' "$work/run.log"; then
    echo "FAIL $level: no passing verdict, see $work/run.log"
    failed=1
  fi
done

echo
if ((failed)); then
  echo "SCAN SHIFT SIMULATION FAIL"
  exit 1
fi
echo "SCAN SHIFT SIMULATION PASS"
