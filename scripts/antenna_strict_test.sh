#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

python=${PYTHON_EXE:-python3}
out_dir=build/antenna_case
rm -rf "$out_dir"
mkdir -p "$out_dir"
failed=0

# CASES
for set in bad good; do
  "$python" scripts/antenna_case.py tests/cases/antenna/nets.json "$set" "$out_dir/$set.gds" || {
    echo "ANTENNA_STRICT_TEST FAIL cannot draw the $set case"
    exit 1
  }
done

# BAD INPUT
# Both gates must be over: one with no diode, and one whose diode is joined only on Metal3.
OUT_DIR=$out_dir/bad THREADS=1 scripts/antenna_strict.sh "$out_dir/bad.gds" antenna_case >"$out_dir/bad.log" 2>&1
status=$?
cat "$out_dir/bad.log"
if [ "$status" -eq 0 ]; then
  echo "ANTENNA_STRICT_TEST FAIL the check passed the bad case"
  failed=1
fi
for x in 0.500 20.500; do
  grep -q "gate at ($x, 0.250) um: .* OVER$" "$out_dir/bad.log" || {
    echo "ANTENNA_STRICT_TEST FAIL no gate over the allowance at x = $x um"
    failed=1
  }
done

# GOOD INPUT
# A ratio of 210 stands, and a diode joined on Metal1 protects a long Metal2 wire.
OUT_DIR=$out_dir/good THREADS=1 scripts/antenna_strict.sh "$out_dir/good.gds" antenna_case >"$out_dir/good.log" 2>&1
status=$?
cat "$out_dir/good.log"
if [ "$status" -ne 0 ]; then
  echo "ANTENNA_STRICT_TEST FAIL the check failed the good case"
  failed=1
fi
grep -q "gate at (0.500, 0.250) um: .* ratio 210.2, within 220$" "$out_dir/good.log" || {
  echo "ANTENNA_STRICT_TEST FAIL the ratio of 210 was not reported as standing"
  failed=1
}
grep -q "total: 6 markers on 1 gates, 0 over" "$out_dir/good.log" || {
  echo "ANTENNA_STRICT_TEST FAIL the diode on Metal1 did not protect its gate"
  failed=1
}

[ "$failed" -eq 0 ] || exit 1
echo "ANTENNA_STRICT_TEST PASS"
