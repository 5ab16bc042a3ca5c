# a named step that counts its result; a failed step does not stop the later ones
# results go to a file, so that steps in a background group count as well
step_record=$(mktemp)
background_jobs=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    echo "pass $name" >> "$step_record"
    echo "=== $name: pass"
  else
    echo "FAIL $name" >> "$step_record"
    echo "=== $name: FAIL"
  fi
}

# a group of steps beside the next one, its output kept apart until the group ends
in_background() {
  local log=$1
  shift
  "$@" > "$log" 2>&1 &
  background_jobs+=("$!:$log")
}

wait_background() {
  local job
  for job in "${background_jobs[@]}"; do
    wait "${job%%:*}"
    cat "${job#*:}"
  done
  background_jobs=()
}

summary() {
  local passed failed
  passed=$(grep -c '^pass ' "$step_record")
  failed=$(grep -c '^FAIL ' "$step_record")
  sed -n 's/^FAIL /failed: /p' "$step_record"
  rm -f "$step_record"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
