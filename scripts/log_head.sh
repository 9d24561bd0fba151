#!/bin/bash
# ============================================================================
# log_head.sh : first lines of a check's log
# ============================================================================

# log_head.sh TARGET COMMAND...
set -euo pipefail

target=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)

# The patched copy of a release has no history of its own, and names the
# commit it was made from in .source.
if git -C "$root" rev-parse HEAD >/dev/null 2>&1; then
    commit=$(git -C "$root" rev-parse HEAD)
    if [ -z "$(git -C "$root" status --porcelain)" ]; then
        source_line="commit $commit, clean work tree"
    else
        source_line="commit $commit, modified work tree"
    fi
else
    source_line=$(cat "$root/.source")
fi

printf '# make %s\n' "$target"
printf '# command: %s\n' "$*"
printf '# %s\n' "$source_line"
printf '# run %s\n' "$(date -u '+%Y-%m-%d %H:%M UTC')"
