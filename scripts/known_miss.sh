#!/usr/bin/env bash
# Runs one of our own checks whose miss may stand in signoff/pending
#
#   scripts/known_miss.sh KEY ITEMS -- COMMAND...
#
# A failure passes only when signoff/pending has a row under KEY and every FAIL line of the
# check is "FAIL ITEM: ..." for an ITEM of ITEMS (names joined by |, such as the listed item
# and the check's own summary line), so a check that cannot run, or fails on anything else,
# still fails. The row's reason is printed with it. A pass while the row is there fails, because the
# row must then be removed, as the sign-off command requires of its own rows.
set -u -o pipefail

key=${1:-}
item=${2:-}
shift 2 2>/dev/null
[[ ${1:-} == -- ]] && shift
[[ -n $key && -n $item && $# -gt 0 ]] || { echo "FAIL known miss: usage: known_miss.sh KEY ITEM -- COMMAND..."; exit 1; }
pending=${KNOWN_MISS_PENDING:-signoff/pending}
[[ -f $pending ]] || { echo "FAIL known miss: no $pending"; exit 1; }
row=$(awk -v key="$key" '$1 == key' "$pending")

log=$(mktemp)
trap 'rm -f "$log"' EXIT
"$@" 2>&1 | tee "$log"
status=$?

failures=$(grep -c '^FAIL ' "$log")
listed_failures=$(grep -cE "^FAIL ($item): " "$log")
if [[ $status -eq 0 && -n $row ]]; then
    echo "FAIL known miss: $key passed, so its row in $pending must be removed"
    exit 1
elif [[ $status -ne 0 && -n $row && $failures -gt 0 && $failures -eq $listed_failures ]]; then
    echo "KNOWN MISS $key, listed in $pending:${row#"$key"}"
    exit 0
fi
exit $status
