# Steps, lanes and the closing count, shared by tests/ci.sh and tests/signoff.sh.
# The caller sets label (the run's name in its messages) and logs (the folder
# of the steps' logs) before it sources this file, and may list in never_open
# the steps that fail even when signoff/pending names them.

mkdir -p "$logs"
results=$logs/results.txt
: > "$results"

# Set when the inputs of the steps that follow failed, so that those fail unrun
blocked=

listed() {
  case " ${never_open:-} " in
    *" $1 "*) return 1 ;;
  esac
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

# A step's line and log tail go out in one write, so that lines of steps side by side do not mix
step() {
  local name=$1
  shift
  local start=$SECONDS verdict text open_items=0
  if [ -n "$blocked" ]; then
    echo "not run: $blocked" > "$logs/$name.log"
    verdict=FAIL
    text=$(printf 'FAIL  %-28s %5d s  not run: %s' "$name" 0 "$blocked")
  elif "$@" > "$logs/$name.log" 2>&1; then
    # A check that passes with items of its own left open on the pending list
    # (its log's closing line "N open on the pending list") is shown as open
    open_items=$(sed -n 's/^\([0-9][0-9]*\) open on the pending list$/\1/p' "$logs/$name.log" | awk '{n += $1} END {print n + 0}')
    if [ "$open_items" -gt 0 ]; then
      verdict=OPEN
      text=$(printf 'OPEN  %-28s %5d s  (open items listed in signoff/pending: %d, see %s)' "$name" $((SECONDS - start)) \
        "$open_items" "$logs/$name.log")
    else
      verdict=PASS
      text=$(printf 'PASS  %-28s %5d s' "$name" $((SECONDS - start)))
    fi
  elif listed "$name"; then
    verdict=OPEN
    text=$(printf 'OPEN  %-28s %5d s  (listed in signoff/pending)' "$name" $((SECONDS - start)))
  else
    verdict=FAIL
    text=$(printf 'FAIL  %-28s %5d s  see %s\n' "$name" $((SECONDS - start)) "$logs/$name.log"
      tail -n 15 "$logs/$name.log" | sed 's/^/      /')
  fi
  printf '%s\n' "${text%%$'\n'*}" >> "$results"
  printf '%s\n' "$text"
  [ "$verdict" = PASS ] || [ "${open_items:-0}" -gt 0 ]
}

# A lane runs its steps one after another in the background, on its own cores
lane() {
  local cores=$1
  shift
  (
    taskset -p -c "$cores" $BASHPID > /dev/null || { echo "$label: cores $cores cannot be taken"; exit 1; }
    "$@"
    exit 0
  ) &
}

# A lane that ends early, killed or without its cores, fails the run
finish() {
  local pid=$1 name=$2 status=0
  wait "$pid" || status=$?
  if [ "$status" -ne 0 ]; then
    printf 'FAIL  %-28s        ended with status %d, its later steps did not run\n' "lane_$name" "$status" \
      | tee -a "$results"
  fi
}

# Closing count; fails when any step failed
count_steps() {
  local passed failed open
  passed=$(grep -c '^PASS ' "$results")
  failed=$(grep -c '^FAIL ' "$results")
  open=$(grep -c '^OPEN ' "$results")
  echo
  echo "$label: $passed passed, $failed failed"
  [ "$open" -eq 0 ] || echo "$label: $open open, listed in signoff/pending"
  echo "$label: $SECONDS s in all"
  [ "$failed" -eq 0 ]
}
