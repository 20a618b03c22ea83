#!/usr/bin/env bash
# Runs one of the project's own sign-off checks under its key. A failing check passes the
# target only while tb/pending lists its key (a key without a colon), and a listed key
# whose check passes fails it, so that the row is removed.
set -u
key=$1
shift
log=build/own_checks/$key.log
mkdir -p build/own_checks

if "$@" > "$log" 2>&1; then
    result=pass
else
    result=fail
fi

listed=no
if grep -q "^$key[[:space:]]" tb/pending 2>/dev/null; then
    listed=yes
fi

case "$result/$listed" in
    pass/no)  echo "PASS  $key"; exit 0 ;;
    fail/yes) echo "OPEN  $key (listed in tb/pending; see $log)"; exit 0 ;;
    pass/yes) echo "FAIL  $key passes but is still listed in tb/pending: remove the row"; exit 1 ;;
    fail/no)  echo "FAIL  $key (see $log)"; tail -n 20 "$log"; exit 1 ;;
esac
