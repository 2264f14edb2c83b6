#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=build/tb
mkdir -p "$build"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

# The resets run again from random flop and variable values, one run per Verilator seed
for random_seed in 11 12 13 14 15 16; do
  runs+=("+test=resets +verilator+rand+reset+2 +verilator+seed+$random_seed")
done

# Sign-off's bench takes twelve runs at most, so the workload at DC latencies of 60 to 120 cycles is run here and in
# make signoff
runs+=("+test=rate_sweep")

# The hazards run ends with the same steps, so sign-off's bench covers them too
runs+=("+test=fill_order")

top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -y rtl --top-module "$top" -Mdir "$build/obj" -o "$top" \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -40 "$build/build.log"
  echo "0 passed, ${#runs[@]} failed (build)"
  exit 1
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  # Arguments pick runs by name (workload, stalls,seed=1), and resets picks its random starts too
  selector=${name#test=}
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx -e "$selector" -e "${selector%%,verilator*}"; then
    continue
  fi
  log="$build/${name}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/$top" $run +period_ns=$period > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=pass
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-28s %-5s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
