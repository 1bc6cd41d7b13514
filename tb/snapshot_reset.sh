#!/usr/bin/env bash
# Snapshot capture across a decoder reset, at one and at two processing ports.
# Usage: tb/snapshot_reset.sh [work folder]   (default build/snapshot_reset)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/snapshot_reset}
jobs=${TB_JOBS:-4}

mkdir -p "$work"
work=$(cd "$work" && pwd)

# behavioural clock gate, as in tb/run.sh
cat > "$work/ICGx1_ASAP7_75t_R.v" <<'EOF'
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
status=0
for ports in 1 2; do
  defines=()
  if [ "$ports" -eq 2 ]; then
    defines=(+define+LDPC_SLICE_2PORT)
  fi
  build=$work/p$ports
  mkdir -p "$build"
  start=$(date +%s)
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" "${defines[@]}" \
      --top-module snapshot_reset_tb --Mdir "$build/obj" -o snapshot_reset_tb \
      tb/snapshot_reset_tb.sv rtl/*.v sim/*.v "$work/ICGx1_ASAP7_75t_R.v" > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "FAIL  snapshot reset, $ports port(s): build failed"
    status=1
    continue
  fi
  "$build/obj/snapshot_reset_tb" > "$build/run.log" 2>&1
  code=$?
  verdict=$(grep -E '^SNAPSHOT RESET (PASS|FAIL)' "$build/run.log" | tail -1)
  seconds=$(( $(date +%s) - start ))
  if [ "$code" -eq 0 ] && [[ "$verdict" == "SNAPSHOT RESET PASS"* ]] && ! grep -q '^FAIL' "$build/run.log"; then
    echo "PASS  $ports port(s), ${seconds} s: ${verdict#SNAPSHOT RESET PASS: }"
  else
    grep -m 5 '^FAIL' "$build/run.log"
    echo "FAIL  $ports port(s), ${seconds} s, exit $code: ${verdict:-no verdict}"
    status=1
  fi
done
exit $status
