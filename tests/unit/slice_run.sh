#!/bin/sh
# Build and run the slice unit testbench in Verilator
set -e
cd "$(dirname "$0")/../.."
build=build/unit_slice
seed=${1:-1}
mkdir -p "$build"
echo "slice_run: building in $build"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-TIMESCALEMOD -j 4 --threads 4 \
  -Mdir "$build" --top-module slice_tb -o slice_tb \
  rtl/psr_pkg.sv rtl/clock_gate.sv \
  rtl/slice_fetch.sv rtl/slice_bitparse.sv rtl/slice_expander.sv rtl/slice_decoder.sv \
  rtl/slice_capture_reader.sv rtl/slice_merge.sv \
  rtl/slice_packer.sv rtl/slice_writer.sv rtl/slice_encoder.sv rtl/slice.sv \
  tests/unit/slice_tb_cells.sv tests/unit/slice_tb.sv > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }
echo "slice_run: running with seed $seed"
"$build/slice_tb" +verilator+seed+"$seed" +verilator+error+limit+20 $2 | tee "$build/run.log"
grep -q "slice_tb: PASS" "$build/run.log"
