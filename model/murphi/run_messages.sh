#!/bin/sh
# Check the retry message model, then show that each receiver rule it relies
# on is needed: every variant below must fail with its own message.
set -e
here=$(cd "$(dirname "$0")" && pwd)
out=${BUILD:-$here/../../build/verif/murphi}
threads=${THREADS:-3}
mkdir -p "$out"

check() {
  name=$1
  rumur --quiet --threads "$threads" --deadlock-detection stuttering --value-type int16_t \
    --pack-state off --output "$out/$name.c" "$out/$name.m"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  start=$(date +%s)
  status=0
  timeout "${LIMIT:-300}" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -A2 "State Space Explored" "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
}

failed=0

# the model as specified with its two changes
cp "$here/retry_messages.m" "$out/retry_messages.m"
check retry_messages
if [ "$status" -eq 0 ] && grep -q "No error found" "$out/retry_messages.log"; then
  echo "retry_messages: passed, $states ($seconds s)"
else
  echo "retry_messages: FAILED (exit $status), see $out/retry_messages.log"
  failed=1
fi

# each variant: constant to change and the message it must fail with
while IFS='|' read -r name change expect; do
  sed "s/$change/" "$here/retry_messages.m" > "$out/$name.m"
  check "$name"
  if [ "$status" -ne 0 ] && grep -q "$expect" "$out/$name.log"; then
    echo "$name: fails as expected ($expect)"
  else
    echo "$name: did NOT fail with \"$expect\" (exit $status), see $out/$name.log"
    failed=1
  fi
done <<'LIST'
pending_from_r_plus_2|PENDING_FROM_LOW: true/PENDING_FROM_LOW: false|a container the receiver would accept is requested
h_behind_r|H_FOLLOWS_R: true/H_FOLLOWS_R: false|a request for a container that was never sent
no_recheck_at_crc|RECHECK_AT_CRC: true/RECHECK_AT_CRC: false|read of undefined value in fifo
LIST

if [ "$failed" -ne 0 ]; then
  echo "retry messages: checks failed"
  exit 1
fi
echo "retry messages: all checks behaved as expected"
