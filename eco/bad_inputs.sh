#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-python3}
ECO_DIR=${ECO_DIR:-build/eco}
NETLIST=${NETLIST:-build/synth/efw.v}
BAD_DIR=$ECO_DIR/bad
mkdir -p "$BAD_DIR"
passed=0
failed=0

# A check passes here only if it fails on the bad input and says why.
expect_failure() {
  local name=$1 says=$2
  shift 2
  local output status
  output=$("$@" 2>&1)
  status=$?
  echo "$output" | tail -n 4
  if [ "$status" -ne 0 ] && grep -q -- "$says" <<<"$output"; then
    echo "PASS $name: the check failed as it must"
    passed=$((passed + 1))
  else
    echo "FAIL $name: the check passed a bad input or failed for another reason"
    failed=$((failed + 1))
  fi
}

# Writes a copy of a file with the first match of a pattern replaced, and fails if nothing matched.
edit_copy() {
  "$PYTHON" - "$@" <<'PY'
import re, sys
source, target, pattern, replacement = sys.argv[1:]
text = open(source).read()
text, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"no match for {pattern} in {source}")
open(target, "w").write(text)
PY
}

# KIT UPDATE
# The kit's Liberty with every delay cell taken out, so that one class has nothing to ban.
"$PYTHON" - "$KIT_LIBERTY" "$BAD_DIR/no_delay_cells.lib" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"^  cell \(sg13g2_dlygate\w+\) \{.*?^  \}\n", "", text, flags=re.M | re.S)
if count == 0:
    sys.exit("no delay cell to take out")
open(sys.argv[2], "w").write(text)
PY
expect_failure update_no_delay "no banned cell of class delay cell" \
  "$PYTHON" eco/kit_update.py --liberty "$BAD_DIR/no_delay_cells.lib" --out "$BAD_DIR/update"

# The kit's rules with every Metal3 table heading renamed, so that Metal3 has nothing to raise.
sed -e 's/^Metal 3 /Metal 9 /' "$KIT_RULES" >"$BAD_DIR/no_metal3.rules"
expect_failure update_no_metal3 "no capacitance table for Metal3" \
  "$PYTHON" eco/kit_update.py --rules "$BAD_DIR/no_metal3.rules" --out "$BAD_DIR/update"

# RULES
# A TopMetal1 coupling value raised with the rest, outside Metal2 to Metal5.
edit_copy "$ECO_DIR/rcx_raised.rules" "$BAD_DIR/topmetal1.rules" \
  '(^Metal 6 OVER 5\nDIST count \d+ width \S+\n\S+ )(\S+)' '\g<1>9.99e-05'
expect_failure rules_outside "changed outside the raised capacitance" \
  "$PYTHON" eco/check_rules.py "$KIT_RULES" "$BAD_DIR/topmetal1.rules" "$KIT_TECH_LEF"

# A Metal3 fringe value scaled by 7% in place of 8%.
"$PYTHON" - "$KIT_RULES" "$ECO_DIR/rcx_raised.rules" "$BAD_DIR/metal3_seven.rules" <<'PY'
import sys
kit = open(sys.argv[1]).read().splitlines(keepends=True)
raised = open(sys.argv[2]).read().splitlines(keepends=True)
start = kit.index("Metal 3 OVER 0\n") + 2
words = kit[start].split()
raised[start] = f"{words[0]} {float(words[1]) * 1.08!r} {float(words[2]) * 1.07!r} {words[3]}\n"
open(sys.argv[3], "w").write("".join(raised))
PY
expect_failure rules_scale "x1.08 expected" \
  "$PYTHON" eco/check_rules.py "$KIT_RULES" "$BAD_DIR/metal3_seven.rules" "$KIT_TECH_LEF"

# BANNED CELLS
# One buffer of the netlist turned into the weakest, banned one.
banned_buffer=$(grep -m1 '_buf_' "$ECO_DIR/banned_cells.txt")
edit_copy "$NETLIST" "$BAD_DIR/one_banned.v" '^(\s*)sg13g2_buf_\d+(\s)' "\\g<1>$banned_buffer\\g<2>"
expect_failure banned_cell "BANNED FAIL" \
  "$PYTHON" eco/check_banned.py "$BAD_DIR/one_banned.v" "$ECO_DIR/banned_cells.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
