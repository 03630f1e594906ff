#!/bin/bash
cd "$(dirname "$0")/.."

cases=tests/cases/targets
check="python3 scripts/layout_targets.py"
lef="--lef $cases/cells.lef"
failed=0
total=0

# $1 is a text that a FAIL line must hold, the rest is the command.
must_fail() {
  local reason=$1
  shift
  total=$((total + 1))
  echo "== $*"
  output=$("$@" 2>&1)
  status=$?
  echo "$output" | sed 's/^/   /'
  if [ $status -eq 1 ] && echo "$output" | grep -F -- "$reason" | grep -q 'FAIL$'; then
    echo "   failed, as it must"
  else
    echo "   NOT FAILED as expected (exit $status, wanted a FAIL line with \"$reason\")"
    failed=$((failed + 1))
  fi
}

# SLVT
must_fail "tsn_port: 4 of 10 cells SLVT, 40.0%" \
  $check slvt --top $cases/slvt_top.def --partition $cases/slvt_partition.def $lef

# HOLD BUFFERS
must_fail "2 hold buffers" \
  $check hold $cases/hold.def $lef

# UTILIZATION
must_fail "utilization 0.9%" \
  $check utilization $cases/util.def $lef
must_fail "utilization 61.5%" \
  $check utilization $cases/util_low.def $lef
must_fail "COMPONENTS section has no END" \
  $check utilization $cases/truncated.def $lef
must_fail "unparsed line in COMPONENTS" \
  $check utilization $cases/unparsed.def $lef

# CHANNELS
must_fail "u_port0 | u_port2 (east-west): plain channel 20.000 um" \
  $check channels $cases/channels.def $lef

# SIZE
must_fail "SRAMs: 0 in tropicbird_tsn + 8 x 5" \
  $check size --top $cases/size_top.def --partition $cases/size_partition.def --spec $cases/spec_size.rst $lef
must_fail "placed cells: 3 of tropicbird_tsn + 8 x 10" \
  $check size --top $cases/size_top.def --partition $cases/size_partition.def --spec $cases/spec_size_cells.rst $lef
must_fail "states no planned size" \
  $check size --top $cases/size_top.def --partition $cases/size_partition.def --spec $cases/cells.lef $lef

# IR DROP
must_fail "func VDD: sum of both levels x 1.25 = 3.062" \
  $check ir --reports $cases/signoff
must_fail "no figure ir_drop_pct" \
  $check ir --reports $cases/signoff_missing
must_fail "tsn_port-shift/report.json: No such file" \
  $check ir --reports $cases/signoff_missing
must_fail "made on another tests/cases/targets/util.def" \
  $check ir --reports $cases/signoff_stale

# CLOCK-PIN SLEW
must_fail "no measurement of the slew" \
  $check clock-slew $cases/clock_slew.sdc

echo "$((total - failed)) of $total bad cases failed as they must"
test $failed -eq 0
