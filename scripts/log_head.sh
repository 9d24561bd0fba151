#!/bin/bash
# ============================================================================
# log_head.sh : first lines of a check's log
# ============================================================================

# log_head.sh TARGET COMMAND...
set -euo pipefail

target=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)

commit=$(git -C "$root" rev-parse HEAD)
if [ -z "$(git -C "$root" status --porcelain)" ]; then
    tree=clean
else
    tree=modified
fi

printf '# make %s\n' "$target"
printf '# command: %s\n' "$*"
printf '# commit %s, %s work tree\n' "$commit" "$tree"
printf '# run %s\n' "$(date -u '+%Y-%m-%d %H:%M UTC')"
