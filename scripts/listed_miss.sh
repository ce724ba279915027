#!/usr/bin/env bash
# Runs one of the project's own checks and holds its outcome to the pending list: a failure
# passes only when a row of the list names it, and a listed check that passes fails, so that
# its row is taken out. Usage: listed_miss.sh KEY PENDING COMMAND...
set -u
key=$1
pending=$2
shift 2

if [ ! -r "$pending" ]; then
  echo "$key: the pending list $pending can't be read"
  exit 1
fi
row=$(grep -E "^${key}[[:space:]]" "$pending" || true)

"$@"
status=$?

if [ $status -eq 0 ] && [ -n "$row" ]; then
  echo "$key: passes, but the pending list still names it"
  exit 1
elif [ $status -ne 0 ] && [ -n "$row" ]; then
  echo "$key: OPEN, listed: ${row#"$key"}"
  exit 0
elif [ $status -ne 0 ]; then
  echo "$key: FAIL, and no row of the pending list names it"
  exit 1
fi
echo "$key: PASS"
