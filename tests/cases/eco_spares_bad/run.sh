#!/bin/sh
good=$1
build=$2
out=$3
map=$4
tool=${LAYOUT_TOOL:?the command line of the router}
case_dir=tests/cases/eco_spares_bad
mkdir -p $out

if [ -z "$GRADE" ]; then
  echo "FAIL: GRADE is not set, and only the grade has spare cells"
  exit 1
fi
if [ ! -f "$map" ]; then
  echo "FAIL: no spare mapping at '$map'"
  exit 1
fi

# Each check that a fault must fail has to pass on the good database first.
LEVEL=dmac_top STAGE=final BUILD=$build ODB=$good SPARE_MAP=$map \
  $tool scripts/check_floorplan.tcl < /dev/null > $out/good.log 2>&1

status=0
count=0
while read -r fault check expected; do
  count=$((count + 1))
  folder=$out/$fault
  rm -rf $folder
  mkdir -p $folder
  if ! grep -q "^PASS $check:" $out/good.log; then
    echo "FAIL $fault: $check does not pass on $good, see $out/good.log"
    status=1
  elif ! cp $good $folder/final.odb || ! FAULT=$fault BAD_ODB=$folder/final.odb SPARE_MAP=$map \
      $tool $case_dir/break.tcl < /dev/null > $folder/break.log 2>&1; then
    echo "FAIL $fault: the fault was not made, see $folder/break.log"
    status=1
  elif LEVEL=dmac_top STAGE=final BUILD=$build ODB=$folder/final.odb SPARE_MAP=$map \
      $tool scripts/check_floorplan.tcl < /dev/null > $folder/check.log 2>&1; then
    echo "FAIL $fault: the check passed"
    status=1
  elif grep "^FAIL $check:" $folder/check.log | grep -qF -- "$expected"; then
    echo "PASS $fault: $(grep "^FAIL $check:" $folder/check.log | cut -c1-250)"
  else
    echo "FAIL $fault: $check did not fail on '$expected', see $folder/check.log"
    status=1
  fi
done < $case_dir/faults.txt
if [ $count -eq 0 ]; then
  echo "FAIL: $case_dir/faults.txt has no fault"
  status=1
fi
exit $status
