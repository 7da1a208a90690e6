#!/usr/bin/env bash
# Self test of tests/lib/jobs.sh
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
LIB=$ROOT/tests/lib/jobs.sh
work=$(mktemp -d "${TMPDIR:-/tmp}/test_jobs.XXXXXX")
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

check() {
  local label=$1
  shift
  if "$@"; then
    passed=$((passed + 1))
    echo "pass  $label"
  else
    failed=$((failed + 1))
    echo "FAIL  $label"
  fi
}

# One group of five under set -e: a pass, a counted failure, an exit, a
# command that stops the job through set -e and a kill. Three failures were
# counted before the group.
cat > "$work/group.sh" <<'EOF'
set -euo pipefail
. "$1"
failures=3
passed=10
job_counters="failures passed"

late_pass() { sleep 1; passed=$((passed + 1)); echo "first job"; }
counted() { echo "second job"; failures=$((failures + 2)); }
leave() { echo "third job"; exit 4; }
stopped() { echo "fourth job"; false; echo "not reached"; }
killed() { echo "fifth job"; kill -9 $BASHPID; }

job late_pass
job counted
job leave
job stopped
job killed
job_wait
echo "failures $failures passed $passed"
EOF
UNIT_JOBS=5 bash "$work/group.sh" "$LIB" > "$work/group.log" 2>&1
group_status=$?

check "group script ends normally" test "$group_status" -eq 0
check "counted and lost jobs all added" grep -qx "failures 8 passed 11" "$work/group.log"
check "output in start order" \
  test "$(grep -o '^[a-z]* job$' "$work/group.log" | tr '\n' ' ')" = "first job second job third job fourth job fifth job "
check "set -e stops the job" bash -c '! grep -q "not reached" "$1"' _ "$work/group.log"
for kind in leave stopped killed; do
  check "lost job named: $kind" grep -q "^FAIL  job '$kind' stopped without a result" "$work/group.log"
done
check "exit status kept" grep -q "^FAIL  job 'leave' stopped without a result (status 4)" "$work/group.log"
check "kill status kept" grep -q "^FAIL  job 'killed' stopped without a result (status 137)" "$work/group.log"

# Without set -e a nonzero return also leaves no result
cat > "$work/plain.sh" <<'EOF'
set -u
. "$1"
failures=0
refuse() { echo "refused"; return 1; }
job refuse
job true
job_wait
echo "failures $failures"
EOF
bash "$work/plain.sh" "$LIB" > "$work/plain.log" 2>&1
check "nonzero return without set -e counted" grep -qx "failures 1" "$work/plain.log"

# A command that sets the names the library uses must still return its count
cat > "$work/names.sh" <<'EOF'
set -eu
. "$1"
failures=0
clobber() { number=7 status=1 counter=passed options=x name=y; echo "set names"; }
job clobber
job clobber
job_wait
echo "failures $failures"
EOF
bash "$work/names.sh" "$LIB" > "$work/names.log" 2>&1
check "a passing job that sets the library's names passes" grep -qx "failures 0" "$work/names.log"

# Job limit of two over six jobs, each marking its start and end
cat > "$work/limit.sh" <<'EOF'
set -eu
. "$1"
failures=0
mark() { echo + >> "$2"; sleep 0.5; echo - >> "$2"; }
for number in 1 2 3 4 5 6; do job mark "$number" "$2"; done
job_wait
echo "failures $failures"
EOF
UNIT_JOBS=2 bash "$work/limit.sh" "$LIB" "$work/trace" > "$work/limit.log" 2>&1
peak=$(awk '/\+/ { running++; if (running > peak) peak = running } /-/ { running-- } END { print peak }' "$work/trace")
check "six jobs ran" test "$(grep -c + "$work/trace")" -eq 6
check "at most two at once (peak $peak)" test "$peak" -eq 2
check "limit group passes" grep -qx "failures 0" "$work/limit.log"

# Default limit and a bad UNIT_JOBS
default=$(UNIT_JOBS= bash -c '. "$1"; echo $job_limit' _ "$LIB")
check "default limit $default is half of $(nproc) cores" test "$default" -eq $(( $(nproc) / 2 > 0 ? $(nproc) / 2 : 1 ))
UNIT_JOBS=two bash -c '. "$1"; echo sourced' _ "$LIB" > "$work/bad.log" 2>&1
bad_status=$?
check "UNIT_JOBS=two refused" test "$bad_status" -eq 2
check "nothing runs after a refusal" bash -c '! grep -q sourced "$1"' _ "$work/bad.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
