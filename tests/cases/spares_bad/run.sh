#!/bin/sh
good=$1
build=$2
out=$3
tool=${LAYOUT_TOOL:?the command line of the router}
case_dir=tests/cases/spares_bad
mkdir -p $out

# Each check that a fault must fail has to pass on the good database first.
LEVEL=dmac_tile STAGE=place BUILD=$build ODB=$good \
  $tool scripts/check_floorplan.tcl < /dev/null > $out/good.log 2>&1

status=0
count=0
while read -r fault check; do
  count=$((count + 1))
  folder=$out/$fault
  rm -rf $folder
  mkdir -p $folder
  if ! grep -q "^PASS $check:" $out/good.log; then
    echo "FAIL $fault: $check does not pass on $good, see $out/good.log"
    status=1
  elif ! cp $good $folder/place.odb || ! FAULT=$fault BAD_ODB=$folder/place.odb \
      $tool $case_dir/break.tcl < /dev/null > $folder/break.log 2>&1; then
    echo "FAIL $fault: the fault was not made, see $folder/break.log"
    status=1
  elif LEVEL=dmac_tile STAGE=place BUILD=$build ODB=$folder/place.odb \
      $tool scripts/check_floorplan.tcl < /dev/null > $folder/check.log 2>&1; then
    echo "FAIL $fault: the check passed"
    status=1
  elif grep -q "^FAIL $check:" $folder/check.log; then
    echo "PASS $fault: $(grep "^FAIL $check:" $folder/check.log | cut -c1-250)"
  else
    echo "FAIL $fault: $check did not fail, see $folder/check.log"
    status=1
  fi
done < $case_dir/faults.txt
if [ $count -eq 0 ]; then
  echo "FAIL: $case_dir/faults.txt has no fault"
  status=1
fi
exit $status
