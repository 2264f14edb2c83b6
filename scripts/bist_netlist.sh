#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
BUILD_SECONDS=${BUILD_SECONDS:-5400}
RUN_SECONDS=${RUN_SECONDS:-3600}

usage() {
  echo "usage: scripts/bist_netlist.sh [--broken-macro] [--runs bist|all|NAME[,NAME]] NETLIST"
  echo "BIST_NETLIST FAIL (usage)"
  exit 2
}

# ARGUMENTS
broken=0
selection=bist
netlist=
while (( $# > 0 )); do
  case $1 in
    --broken-macro) broken=1 ;;
    --runs)
      (( $# > 1 )) || usage
      selection=$2
      shift
      ;;
    -*) usage ;;
    *)
      [[ -z $netlist ]] || usage
      netlist=$1
      ;;
  esac
  shift
done
[[ -n $netlist ]] || usage
if [[ ! -f $netlist ]]; then
  echo "bist_netlist: no netlist at $netlist"
  echo "BIST_NETLIST FAIL (missing netlist)"
  exit 1
fi
netlist=$(realpath "$netlist")

# BUILD AREA
name=$(basename "$netlist" .v)
(( broken )) && name=${name}_broken
build=build/bist_netlist/$name
rm -rf "$build/models"
mkdir -p "$build/models"

# BENCH FILES
# The bench and its plusargs come from the design description, as in the RTL runs. With --broken-macro the faulty
# 256x64 model takes the place of the project's own.
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t plusargs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if (( broken )); then
  for index in "${!bench[@]}"; do
    [[ ${bench[$index]} == sim/fakeram_256x64.v ]] && bench[index]=tests/cases/fakeram_256x64_stuck.v
  done
fi
for file in "${bench[@]}"; do
  if [[ ! -f $file ]]; then
    echo "bist_netlist: no bench file $file"
    echo "BIST_NETLIST FAIL (missing file)"
    exit 1
  fi
done

# RUN SELECTION
runs=()
for run in "${plusargs[@]}"; do
  run_name=$(echo "$run" | sed 's/^+test=//; s/ +/,/g')
  case $selection in
    all) runs+=("$run") ;;
    *) [[ ,$selection, == *,$run_name,* ]] && runs+=("$run") ;;
  esac
done
if (( ${#runs[@]} == 0 )); then
  echo "bist_netlist: no bench run named $selection"
  echo "BIST_NETLIST FAIL (no run)"
  exit 1
fi

# NETLIST COPY
# Verilator rejects an instance that shares its name with a net, which the clock tree's SRAM buffers do (sram_clock_0
# drives the net sram_clock_0). Such instances are renamed in a copy of the netlist.
copy=$build/netlist.v
python3 - "$netlist" "$copy" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
nets = set(re.findall(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)\s*;", text, re.M))
renamed = 0


def rename(match):
    global renamed
    if match.group(2) not in nets:
        return match.group(0)
    renamed += 1
    return match.group(1) + match.group(2) + "_instance" + match.group(3)


text = re.sub(r"^(\s*[A-Za-z_]\w*\s+)([A-Za-z_]\w*)(\s*\()", rename, text, flags=re.M)
open(sys.argv[2], "w").write(text)
if renamed:
    print(f"renamed {renamed} instances that share a net's name")
PYTHON
if [[ ! -s $copy ]]; then
  echo "bist_netlist: could not copy the netlist"
  echo "BIST_NETLIST FAIL (build)"
  exit 1
fi

# COMBINATIONAL CELLS
# The kit has Verilog models for its RVT cells only. The LVT and SLVT cells have the same function, so their models
# are the RVT ones under the other names.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=()
for family in AO INVBUF OA SIMPLE; do
  source_model=$(ls "$kit"/asap7sc7p5t_${family}_RVT_*.v 2>/dev/null | head -1)
  if [[ -z $source_model ]]; then
    echo "bist_netlist: no kit model for the $family cells in $kit"
    echo "BIST_NETLIST FAIL (missing file)"
    exit 1
  fi
  for flavour in R L SL; do
    renamed=$build/models/${family}_$flavour.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$source_model" > "$renamed"
    models+=("$renamed")
  done
done

# FLOPS
# The flops are built from their Liberty functions. Under Verilator the kit's table-based flop models take their new
# value at once, so a flop on another clock net can capture it in the same edge (the placed netlist then showed
# dc_wr_last high on the first beat of every DC write). They also simulate fourteen times slower.
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
for threshold in RVT LVT SLVT; do
  library=$(ls "$libraries"/asap7sc7p5t_SEQ_${threshold}_TT_nldm_*.lib 2>/dev/null | head -1)
  if [[ -z $library ]]; then
    echo "bist_netlist: no $threshold flop library in $libraries"
    echo "BIST_NETLIST FAIL (missing file)"
    exit 1
  fi
  if ! yosys -q -l "$build/models/SEQ_$threshold.log" \
      -p "read_liberty -ignore_miss_func $library; write_verilog -noattr $build/models/SEQ_$threshold.v" > /dev/null; then
    echo "bist_netlist: yosys could not read $library"
    echo "BIST_NETLIST FAIL (build)"
    exit 1
  fi
  models+=("$build/models/SEQ_$threshold.v")
done

# CLOCK GATES
# The Liberty describes the clock gates by a state table, which yosys does not read, so each one used gets a latch
# model with the kit's function.
gates=$build/models/clock_gates.v
grep -oE '^\s*ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+' "$netlist" | sort -u |
  awk '{ printf "module %s (GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA;\n  input SE;\n  input CLK;\n  reg enable_latch;\n  always @(CLK or ENA or SE)\n    if (!CLK)\n      enable_latch = ENA | SE;\n  assign GCLK = CLK & enable_latch;\nendmodule\n", $1 }' > "$gates"
models+=("$gates")

# PHYSICAL CELLS
# Taps, fillers and decaps of a placed or routed netlist have no ports and no function, so they get empty modules.
physical=$build/models/physical.v
grep -oE '^\s*(TAPCELL|FILLER|FILL|DECAP)[A-Za-z0-9_]*' "$netlist" | sort -u |
  awk '{ printf "module %s;\nendmodule\n", $1 }' > "$physical"
models+=("$physical")

# BUILD
# One Verilator model of the bench around the netlist, compiled with four jobs.
start=$(date +%s)
timeout "$BUILD_SECONDS" verilator --binary --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module "$top" -Mdir "$build/obj" -o "$top" \
  "$copy" "${models[@]}" "${bench[@]}" > "$build/build.log" 2>&1
status=$?
build_seconds=$(( $(date +%s) - start ))
if (( status != 0 )); then
  grep -E '%Error' "$build/build.log" | head -20
  (( status == 124 )) && echo "bist_netlist: build stopped after $BUILD_SECONDS s"
  echo "BIST_NETLIST FAIL (build, $build_seconds s, see $build/build.log)"
  exit 1
fi
echo "built $name in $build_seconds s"

# RUNS
failed=0
for run in "${runs[@]}"; do
  run_name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=$build/$run_name.log
  start=$(date +%s)
  # shellcheck disable=SC2086
  timeout "$RUN_SECONDS" "$build/obj/$top" $run +period_ns="$period" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)

  # A run passes only when the simulation ends cleanly on the bench's own pass line.
  if (( status == 124 )); then
    verdict="FAIL (stopped after $RUN_SECONDS s)"
  elif [[ -z $last ]]; then
    verdict="FAIL (no bench output)"
  elif (( status == 0 )) && [[ $last == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=pass
  else
    verdict="FAIL ($last)"
  fi
  [[ $verdict == pass ]] || failed=$((failed + 1))
  printf '%-34s %5d s  %s\n' "$run_name" "$seconds" "$verdict"
  [[ $verdict == pass ]] || grep -m 5 '^BENCH FAIL cycle' "$log" | cut -c 1-160 | sed 's/^/    /'
done

if (( failed == 0 )); then
  echo "BIST_NETLIST PASS $name (${#runs[@]} runs)"
  exit 0
fi
echo "BIST_NETLIST FAIL $name ($failed of ${#runs[@]} runs failed)"
exit 1
