#!/bin/bash
# The revision B rule check passes on the ECO's database and fails on each planted fault.
# Usage: tests/check_revb.sh REVB_ODB START_ODB WORK_DIR
set -u
revb=$1
start=$2
work=$3
mkdir -p "$work"
status=0

check() {
  CHECK_ODB=$1 CHECK_START_ODB=$start openroad -no_init -no_splash -exit scripts/check_revb.tcl > "$2" 2>&1
}

if check "$revb" "$work/clean.log"; then
  echo "revision B database: passes"
else
  echo "revision B database: FAILS, see $work/clean.log"
  status=1
fi

while read -r fault verdict item; do
  FAULT=$fault FAULT_IN=$revb FAULT_OUT=$work/$fault.odb \
    openroad -no_init -no_splash -exit tests/cases/revb/faults.tcl > "$work/$fault.edit.log" 2>&1 || {
    echo "$fault: the fault could not be planted, see $work/$fault.edit.log"; status=1; continue; }
  check "$work/$fault.odb" "$work/$fault.log"
  result=$?
  rm -f "$work/$fault.odb"
  if [ "$verdict" = PASS ]; then
    if [ $result -eq 0 ] && grep -q "^PASS $item:" "$work/$fault.log"; then
      echo "$fault: passes $item as expected"
    else
      echo "$fault: expected PASS $item, see $work/$fault.log"
      status=1
    fi
  elif [ $result -eq 0 ]; then
    echo "$fault: passes, expected FAIL $item"
    status=1
  elif grep -q "^FAIL $item:" "$work/$fault.log"; then
    echo "$fault: fails on $item as expected"
  else
    echo "$fault: fails, but not on $item, see $work/$fault.log"
    status=1
  fi
done <<'FAULTS'
macro_moved FAIL macros
clock_buffer_moved FAIL clock tree
clock_sink_swapped FAIL clock tree
clock_wire_moved FAIL clock wires
cell_on_clock_via FAIL clock clearance
flop_unchained FAIL new flops
flop_new_leaf FAIL new flops
flop_stitched PASS new flops
cells_moved FAIL cells added or moved
pin_east FAIL pins
pin_west_half FAIL pins
pin_off_track FAIL pins
llr_pin_moved FAIL pins
FAULTS
exit $status
