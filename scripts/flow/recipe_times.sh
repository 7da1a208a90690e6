#!/bin/bash
# Shell for make that logs each recipe line's start, wall time and CPU time:
#   make test SHELL=scripts/flow/recipe_times.sh TIMELOG=FILE
# The CPU time is that of every child the line waited for.
out=$(mktemp "${TMPDIR:-/tmp}/recipe_times.XXXXXX")
start=$(date +%s)
/usr/bin/time -f "%e %U %S" -o "$out" /bin/bash "$@"
status=$?
line=$(printf '%s' "${@: -1}" | tr '\n' ' ' | cut -c1-200)
echo "$start $(tail -1 "$out") rc=$status | $line" >> "${TIMELOG:-/tmp/recipe_times.log}"
rm -f "$out"
exit $status
