#!/bin/bash
# Usage: signoff_steps.sh LOG_DIR STEP[=FILE,...]... -- MAKE_COMMAND...
# Starts the sign-off command in the background, runs the project's own
# steps one at a time beside it, and waits for the command at the end. A
# step that names files waits until the command has written them.
log_dir=$1
shift
steps=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  steps+=("$1")
  shift
done
shift
make_command=("$@")
stable_seconds=${SIGNOFF_WAIT_STABLE:-30}
poll_seconds=${SIGNOFF_WAIT_POLL:-10}

mkdir -p "$log_dir"
marker=$log_dir/signoff-run.started
touch "$marker"
begin=$(date +%s)
failed=0

# SIGN-OFF COMMAND
# Its own session, so that an interrupt can stop it with every process that
# it starts, some of which take process groups of their own.
setsid "${make_command[@]}" signoff-run > "$log_dir/signoff-run.log" 2>&1 &
command_pid=$!
trap 'pkill -TERM -s $command_pid; exit 130' INT TERM
echo "INFO signoff-run started in the background, log $log_dir/signoff-run.log"

command_running() {
  kill -0 "$command_pid" 2> /dev/null
}

# PARASITIC FILES
# A file counts once this run has written it, nothing has written to it for
# stable_seconds and no process holds it open. After the command has ended,
# any file that it wrote counts.
declare -A ready
file_ready() {
  local file=$1
  [ -n "${ready[$file]}" ] && return 0
  [ -s "$file" ] && [ "$file" -nt "$marker" ] || return 1
  if command_running; then
    [ $(( $(date +%s) - $(stat -c %Y "$file") )) -ge "$stable_seconds" ] || return 1
    fuser -s "$file" 2> /dev/null && return 1
  fi
  ready[$file]=1
}

step_name() {
  echo "${1%%=*}"
}

step_files() {
  [[ $1 == *=* ]] && echo "${1#*=}" | tr ',' ' '
}

files_ready() {
  local file
  for file in $(step_files "$1"); do
    file_ready "$file" || return 1
  done
}

# STEPS
report() {
  local verdict=$1 step=$2 start=$3 log=$4 end=${5:-$(date +%s)}
  echo "$verdict $step ($(( end - start )) s, started at $(( start - begin )) s)"
  grep -hE '^(PASS|FAIL|INFO|SIGNOFF|selftest) ' "$log" | sed 's/^/    /' | head -40
  [ "$verdict" = PASS ] || grep -vhE '^(PASS|FAIL|INFO|SIGNOFF|selftest) ' "$log" | tail -5 | sed 's/^/    | /'
}

run_step() {
  local step log start verdict
  step=$(step_name "$1")
  log=$log_dir/$step.log
  start=$(date +%s)
  if "${make_command[@]}" "$step" > "$log" 2>&1; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  report "$verdict" "$step" "$start" "$log"
}

fail_unwritten() {
  local step file log
  step=$(step_name "$1")
  log=$log_dir/$step.log
  : > "$log"
  for file in $(step_files "$1"); do
    file_ready "$file" || echo "FAIL $step: sign-off ended without writing $file" >> "$log"
  done
  failed=$((failed + 1))
  report FAIL "$step" "$(date +%s)" "$log"
}

# A step on parasitics runs as soon as its files are ready, and the others
# fill the time in their own order.
pending=("${steps[@]}")
while [ ${#pending[@]} -gt 0 ]; do
  next=-1
  for index in "${!pending[@]}"; do
    if [ -n "$(step_files "${pending[$index]}")" ] && files_ready "${pending[$index]}"; then
      next=$index
      break
    fi
  done
  if [ $next -lt 0 ]; then
    for index in "${!pending[@]}"; do
      if [ -z "$(step_files "${pending[$index]}")" ]; then
        next=$index
        break
      fi
    done
  fi

  if [ $next -ge 0 ]; then
    run_step "${pending[$next]}"
    unset 'pending[next]'
  elif command_running; then
    sleep "$poll_seconds"
  else
    for index in "${!pending[@]}"; do
      if files_ready "${pending[$index]}"; then
        run_step "${pending[$index]}"
      else
        fail_unwritten "${pending[$index]}"
      fi
      unset 'pending[index]'
    done
  fi
  pending=("${pending[@]}")
done

# COMMAND VERDICT
# The command's time runs to the last line of its log, which it may have
# written long before the steps ended.
if command_running; then
  echo "INFO waiting for signoff-run"
fi
wait "$command_pid"
status=$?
trap - INT TERM
if [ $status = 0 ]; then
  verdict=PASS
else
  verdict=FAIL
  failed=$((failed + 1))
fi
report "$verdict" signoff-run "$begin" "$log_dir/signoff-run.log" "$(stat -c %Y "$log_dir/signoff-run.log")"

echo "signoff: $failed of $(( ${#steps[@]} + 1 )) steps failed; logs in $log_dir"
[ $failed = 0 ]
