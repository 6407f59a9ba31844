#!/bin/sh
set -e
case_dir=tests/cases/floorplan_bad
out=build/tests/floorplan_bad
mkdir -p $out
status=0
while read -r fault check; do
  GOOD_DEF=build/dmac_tile/place/place.def BAD_DEF=$out/$fault.def FAULT=$fault \
    openroad -exit -no_init $case_dir/break.tcl > $out/$fault.break.log 2>&1
  if LEVEL=dmac_tile DEF=$out/$fault.def openroad -exit -no_init scripts/check_floorplan.tcl > $out/$fault.log 2>&1; then
    echo "FAIL $fault: the check passed"
    status=1
  elif grep -q "^FAIL $check:" $out/$fault.log; then
    echo "PASS $fault: $(grep "^FAIL $check:" $out/$fault.log | cut -c1-150)"
  else
    echo "FAIL $fault: $check did not fail"
    status=1
  fi
done < $case_dir/faults.txt
exit $status
