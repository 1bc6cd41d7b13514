#!/usr/bin/env bash
# Proofs and model runs behind the mutants that the bench cannot catch (tb/README.rst).
# Usage: tb/mutant_proofs.sh [work folder]   (default: build/mutant_proofs)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/mutant_proofs}
planted=$root/tests/cases/mutant_proofs
failed=0
cd "$root" || exit 1
rm -rf "$work"
mkdir -p "$work"

# result line with the seconds since the previous one
last=$SECONDS
report() {
  if [ "$1" -eq 0 ]; then
    echo "PASS  $2 ($((SECONDS - last)) s)"
  else
    echo "FAIL  $2 ($((SECONDS - last)) s, see $3)"
    failed=1
  fi
  last=$SECONDS
}

# Copy of the sequencer for sby: $1 folder, $2 sed script for window_control.v, $3 the sed
# script that makes the copy compared with it (window_control_mutant)
proof_tree() {
  mkdir -p "$1/rtl" "$1/tb/formal"
  cp rtl/sync_cell.v "$1/rtl/"
  cp tb/formal/*.sv tb/formal/*.sby "$1/tb/formal/"
  sed -f "$2" rtl/window_control.v > "$1/rtl/window_control.v"
  sed -f "$3" rtl/window_control.v > "$1/window_control_mutant.v"
}

# sby in a tree: $1 folder, $2 sby file, then tasks; prints the count of each result
prove() {
  local tree=$1 file=$2
  shift 2
  (cd "$tree" && timeout 1800 sby -f --sequential --prefix "$tree/sby" "tb/formal/$file" "$@") \
    > "$tree.log" 2>&1
  echo "$(grep -c 'DONE (PASS' "$tree.log") $(grep -c 'DONE (FAIL' "$tree.log")"
}

# LLR read spacing: proved on the RTL, refuted on the planted sequencer
none=$work/none.sed
touch "$none"
proof_tree "$work/spacing" "$none" "$none"
result=$(prove "$work/spacing" llr_read_spacing.sby)
[ "$result" = "4 0" ]
report $? "LLR reads never in consecutive cycles, proved with PORTS 1 and 2" "$work/spacing.log"
proof_tree "$work/spacing_planted" "$planted/window_control.sed" "$none"
result=$(prove "$work/spacing_planted" llr_read_spacing.sby ports1 ports2)
[ "$result" = "0 2" ]
report $? "read spacing refuted on the planted sequencer" "$work/spacing_planted.log"

# Mutants 91 and 92 against the RTL. On the planted faults the table-copy check alone must fail.
proof_tree "$work/last_loaded" "$none" "$planted/last_loaded.sed"
result=$(prove "$work/last_loaded" last_loaded.sby ports1 ports2 reach)
[ "$result" = "3 0" ]
report $? "window opening at edge 0 or 1 (mutant 91) loads the same sets, proved with PORTS 1 and 2" \
  "$work/last_loaded.log"
proof_tree "$work/last_loaded_planted" "$none" "$planted/last_loaded_early.sed"
result=$(prove "$work/last_loaded_planted" last_loaded.sby tables1 tables2)
[ "$result" = "0 2" ]
report $? "table copies refuted for a window opening in every group, PORTS 1 and 2" "$work/last_loaded_planted.log"

proof_tree "$work/fetch_point" "$none" "$planted/fetch_point.sed"
result=$(prove "$work/fetch_point" fetch_point.sby ports1 ports2 reach)
[ "$result" = "3 0" ]
report $? "fetch on edges 1 and 2 (mutant 92) loads the same sets, proved with PORTS 1 and 2" \
  "$work/fetch_point.log"
proof_tree "$work/fetch_point_planted" "$none" "$planted/fetch_point_early.sed"
result=$(prove "$work/fetch_point_planted" fetch_point.sby tables1 tables2)
[ "$result" = "0 2" ]
report $? "table copies refuted for a fetch in column 1, PORTS 1 and 2" "$work/fetch_point_planted.log"

# The pins of LLR macro 3 see no input port but clk without a flop between, here and
# with the planted writer, and no flop in the RTL takes the falling edge.
echo 'module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); endmodule' > "$work/icg.v"
mkdir -p "$work/writer"
cp rtl/*.v "$work/writer/"
sed -f "$planted/llr_writer.sed" rtl/llr_writer.v > "$work/writer/llr_writer.v"
for source in rtl "$work/writer"; do
  name=inputs_$(basename "$source")
  yosys -q -l "$work/$name.log" -p "
    read_verilog -lib $work/icg.v sim/fakeram7_64x256.v sim/fakeregfile_64x64.v
    read_verilog $source/*.v
    hierarchy -top ldpc_slice
    proc
    flatten
    cd ldpc_slice
    select -assert-none t:\$dff r:CLK_POLARITY=0 %i
    select -set cone u_llr_store.u_sram3.u_macro %ci*:-\$dff,\$adff,\$dffsr,\$aldff,\$dlatch
    select -write $work/$name.txt @cone i:* %i" > /dev/null 2>&1
done
[ "$(cat "$work/inputs_rtl.txt" 2>/dev/null)" = "ldpc_slice/clk" ]
report $? "LLR macro 3 pins fed from rising-edge flops only" "$work/inputs_rtl.log"
grep -q 'ldpc_slice/llr_data' "$work/inputs_writer.txt" 2>/dev/null
report $? "planted writer path from llr_data to the macro pins found" "$work/inputs_writer.log"

# Bench with read words that last one cycle, all twelve runs, and a planted model that gives
# each word a cycle late, which must fail it, for each macro. Both at one and at two ports.
for ports in 1 2; do
  defines=
  if [ "$ports" -eq 2 ]; then
    defines=+define+LDPC_SLICE_2PORT
  fi

  TB_BUILD=$work/stale_$ports TB_MODELS="tb/stale/*.v" TB_DEFINES=$defines TB_JOBS=${TB_JOBS:-3} \
    tb/run.sh > "$work/stale_$ports.log" 2>&1
  [ "$(tail -1 "$work/stale_$ports.log")" = "12 passed, 0 failed" ]
  report $? "bench with one-cycle read words, PORTS $ports: $(tail -1 "$work/stale_$ports.log")" \
    "$work/stale_$ports.log"

  for macro in fakeram7_64x256 fakeregfile_64x64; do
    models="$planted/$macro.v $(ls sim/*.v | grep -v "/$macro.v")"
    TB_BUILD=$work/late_${macro}_$ports TB_MODELS=$models TB_DEFINES=$defines TB_JOBS=${TB_JOBS:-3} \
      tb/run.sh registers > "$work/late_${macro}_$ports.log" 2>&1
    grep -q '^FAIL .*BENCH FAIL' "$work/late_${macro}_$ports.log"
    report $? "bench fails with the planted late read word of $macro, PORTS $ports" \
      "$work/late_${macro}_$ports.log"
  done
done

exit $failed
