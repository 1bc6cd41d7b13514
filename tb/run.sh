#!/usr/bin/env bash
# Build the testbench with Verilator and run every test from the project root.
# Usage: tb/run.sh [test ...]   (default: all tests)
# TB_BUILD sets the build folder, TB_MODELS the macro model files, TB_JOBS the
# build jobs (4) and TB_DEFINES extra Verilator options such as
# +define+LDPC_SLICE_2PORT.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${TB_BUILD:-$root/build/tb}
models=${TB_MODELS:-sim/*.v}
read -r -a defines <<< "${TB_DEFINES:-}"
period_ns=${PERIOD_NS:-0.889}
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload "gaps +seed=3" frames midcommit registers decoder_reset commit_reset bus_reset test_mode
         clock_stop counters paused_commit)
fi

mkdir -p "$build/log"

# The clock gate is a kit cell. Its Liberty-style Verilog model does not build
# in Verilator, so a behavioural model is written here and never committed.
cat > "$build/ICGx1_ASAP7_75t_R.v" <<'EOF'
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF

cd "$root" || exit 1
# The bench's initial process becomes one very large coroutine, which gcc takes
# over 20 minutes to optimize, so the C++ is built without optimization.
if ! verilator --binary --timing -j "${TB_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" "${defines[@]}" \
    --output-split 20000 --output-split-cfuncs 2000 \
    --top-module ldpc_slice_tb --Mdir "$build/obj" -o ldpc_slice_tb \
    tb/ldpc_slice_tb.sv rtl/*.v $models "$build/ICGx1_ASAP7_75t_R.v" > "$build/log/build.log" 2>&1; then
  tail -20 "$build/log/build.log"
  echo "0 passed, ${#tests[@]} failed"
  exit 1
fi

passed=0
failed=0
for entry in "${tests[@]}"; do
  name=$(echo "$entry" | sed 's/ /,/g')
  log=$build/log/$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/ldpc_slice_tb" +test=$entry +period_ns=$period_ns > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^%Warning' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-24s %6.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-24s %6.1f s  %s\n' "$name" "$seconds" "$(grep -m1 'BENCH FAIL' "$log")"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
