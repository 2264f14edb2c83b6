#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_compress"
mkdir -p "$build"
verilator --binary --timing -j 4 --top-module compress_tb -Mdir "$build/obj" -o compress_tb \
  "$root/rtl/bdi_encoder.sv" "$root/rtl/pattern_encoder.sv" "$root/rtl/line_compress.sv" \
  "$root/rtl/line_decompress.sv" "$root/tests/unit/compress/decompress_harness.sv" \
  "$root/tests/unit/compress/compress_tb.sv" > "$build/build.log"
"$build/obj/compress_tb" "$@" | tee "$build/run.log"
grep -q '^PASS' "$build/run.log"
