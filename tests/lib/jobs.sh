# Job groups for the unit scripts, sourced by bash

if [ -z "${UNIT_JOBS:-}" ]; then
  job_limit=$(( $(nproc) / 2 ))
  [ "$job_limit" -ge 1 ] || job_limit=1
elif [[ $UNIT_JOBS =~ ^[1-9][0-9]*$ ]]; then
  job_limit=$UNIT_JOBS
else
  echo "FAIL  UNIT_JOBS must be a whole number of at least 1, not '$UNIT_JOBS'" >&2
  exit 2
fi

job_counters=failures
job_dir=""
job_names=()
job_pids=()
job_running=()

# Start a command or function in the background
job() {
  local number=${#job_pids[@]} options=$-
  if [ -z "$job_dir" ]; then
    job_dir=$(mktemp -d "${TMPDIR:-/tmp}/jobs.XXXXXX")
  fi
  while [ ${#job_running[@]} -ge "$job_limit" ]; do job_reap; done

  # A job writes its counts only when its command returns 0, so one stopped by
  # set -e, exit, a crash or a kill has no result and counts as failed. The
  # outer subshell records the status with errexit off, because an inner shell
  # started from a || list would ignore errexit.
  (
    set +e
    ( job_run "$options" "$number" "$@" )
    echo $? > "$job_dir/$number.status"
  ) > "$job_dir/$number.out" 2>&1 &

  job_pids+=($!)
  job_running+=($!)
  job_names+=("$*")
}

# The command can set any global name, and bash scoping lets it overwrite the
# locals of its caller, so the job number is read from the arguments after it
job_run() {
  local counter
  case $1 in *e*) set -e ;; esac
  for counter in $job_counters; do printf -v "$counter" 0; done
  "${@:3}"
  job_result $? "$2"
}

job_result() {
  local counter
  [ "$1" -eq 0 ] || exit "$1"
  for counter in $job_counters; do echo "$counter ${!counter}"; done > "$job_dir/$2.partial"
  mv "$job_dir/$2.partial" "$job_dir/$2.result"
}

# Wait for any one job of the group
job_reap() {
  local pid="" running rest=()
  wait -n -p pid "${job_running[@]}" || true
  [ -n "${pid:-}" ] || sleep 0.1
  for running in "${job_running[@]}"; do
    if [ -n "${pid:-}" ]; then
      [ "$running" = "$pid" ] || rest+=("$running")
    elif kill -0 "$running" 2> /dev/null; then
      rest+=("$running")
    fi
  done
  job_running=("${rest[@]}")
}

# Wait for the whole group, then print and count in start order
job_wait() {
  local number counter value name status
  while [ ${#job_running[@]} -gt 0 ]; do job_reap; done

  for number in "${!job_pids[@]}"; do
    cat "$job_dir/$number.out"
    if [ -f "$job_dir/$number.result" ]; then
      while read -r counter value; do
        printf -v "$counter" %d $(( ${!counter:-0} + value ))
      done < "$job_dir/$number.result"
    else
      name=${job_names[number]}
      [ ${#name} -le 100 ] || name="${name:0:97}..."
      status=$(cat "$job_dir/$number.status" 2> /dev/null || echo unknown)
      echo "FAIL  job '$name' stopped without a result (status $status)"
      failures=$(( ${failures:-0} + 1 ))
    fi
  done

  if [ -n "$job_dir" ]; then rm -rf "$job_dir"; fi
  job_dir=""
  job_names=()
  job_pids=()
}
