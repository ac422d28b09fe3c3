#!/usr/bin/env bash
# Runs one of our own checks whose miss may stand in signoff/pending
#
#   scripts/known_miss.sh KEY -- COMMAND...
#
# A failure passes only when signoff/pending has a row under KEY, and the row's reason is
# printed with it. A pass while the row is there fails, because the row must then be removed,
# as the sign-off command requires of its own rows.
set -u

key=${1:-}
shift
[[ ${1:-} == -- ]] && shift
[[ -n $key && $# -gt 0 ]] || { echo "FAIL known miss: usage: known_miss.sh KEY -- COMMAND..."; exit 1; }
pending=${KNOWN_MISS_PENDING:-signoff/pending}
[[ -f $pending ]] || { echo "FAIL known miss: no $pending"; exit 1; }
row=$(awk -v key="$key" '$1 == key' "$pending")

"$@"
status=$?

if [[ $status -eq 0 && -n $row ]]; then
    echo "FAIL known miss: $key passed, so its row in $pending must be removed"
    exit 1
elif [[ $status -ne 0 && -n $row ]]; then
    echo "KNOWN MISS $key, listed in $pending:${row#"$key"}"
    exit 0
fi
exit $status
