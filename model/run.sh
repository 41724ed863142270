#!/bin/sh
set -eu

model=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$model/../build/model}
threads=${MODEL_THREADS:-4}
mkdir -p "$build"

command -v rumur >/dev/null || { echo "rumur is not installed (apt package rumur)"; exit 1; }

# check NAME MODEL EXPECT RUMUR_OPTIONS SED_SCRIPT
# EXPECT is "pass" or the error text that the run must report
check() {
  name=$1 source=$2 expect=$3 options=$4 edits=$5
  sed "$edits" "$model/$source" > "$build/$name.m"
  rumur --threads "$threads" --deadlock-detection stuck $options "$build/$name.m" -o "$build/$name.c"
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread
  start=$(date +%s)
  status=0
  timeout 900 "$build/$name" > "$build/$name.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1 || true)
  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: over 900 s"
    return 1
  fi
  if [ "$expect" = pass ]; then
    if [ "$status" -ne 0 ] || ! grep -q "No error found" "$build/$name.log"; then
      echo "FAIL $name: see $build/$name.log"
      return 1
    fi
  elif ! grep -q "$expect" "$build/$name.log"; then
    echo "FAIL $name: expected \"$expect\", see $build/$name.log"
    return 1
  fi
  echo "ok   $name ($expect): $states, $seconds s"
}

check pipeline_2_tags gab_pipeline.m pass "" ""
check pipeline_5_tags gab_pipeline.m pass "--bound 12" \
  's/^  TAGS: .*/  TAGS: 5;/; s/^  MAX_BEATS: .*/  MAX_BEATS: 1;/; /^liveness/,$d'
check pipeline_ort_as_planned gab_pipeline.m "ORT write buffer overflow" "--bound 12" \
  's/^  TAGS: .*/  TAGS: 5;/; s/^  MAX_BEATS: .*/  MAX_BEATS: 1;/; s/^  ORT_WRITE_PRIORITY: .*/  ORT_WRITE_PRIORITY: false;/; /^liveness/,$d'

check pipeline_early_bypass gab_pipeline.m "slot read meets its flit in the write-hold register" "" \
  's/^  EVENT_REGISTER_BYPASS: .*/  EVENT_REGISTER_BYPASS: false;/'

check messages_mixed gab_messages.m pass "" ""
check messages_reads gab_messages.m pass "" \
  's/^  READS: .*/  READS: 2;/; s/^  STORES: .*/  STORES: 0;/; s/^  ATOMICS: .*/  ATOMICS: 0;/'
check messages_writes gab_messages.m pass "" \
  's/^  READS: .*/  READS: 0;/; s/^  STORES: .*/  STORES: 2;/; s/^  ATOMICS: .*/  ATOMICS: 2;/'
check messages_cut_packet gab_messages.m "deadlock" "" \
  's/^  READS: .*/  READS: 0;/; s/^  STORES: .*/  STORES: 2;/; s/^  LOCK_RELEASE_ON_RESET: .*/  LOCK_RELEASE_ON_RESET: false;/'
check messages_atomic_read gab_messages.m "atomic is not serializable" "" \
  's/^  READS: .*/  READS: 0;/; s/^  ATOMIC_READ_WAITS: .*/  ATOMIC_READ_WAITS: false;/'
check messages_atomic_check gab_messages.m "atomic is not serializable" "" \
  's/^  READS: .*/  READS: 0;/; s/^  ATOMIC_CHECK: .*/  ATOMIC_CHECK: false;/'

python3 "$model/test_gab_model.py"
