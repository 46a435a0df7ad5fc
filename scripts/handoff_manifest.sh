#!/bin/bash
# ============================================================================
# handoff_manifest.sh : manifest of the csu hand-off views
# ============================================================================

# handoff_manifest.sh DIR DATABASE RUN writes DIR/MANIFEST.
# handoff_manifest.sh --check DIR compares DIR with its MANIFEST.

set -u
set -o pipefail

fail() {
  echo "FAIL  handoff_manifest.sh: $1"
  exit 1
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

if [ "${1:-}" = "--check" ]; then
  dir=${2:?usage: handoff_manifest.sh --check DIR}
  manifest=$dir/MANIFEST
  [ -r "$manifest" ] || fail "cannot read $manifest"
  count=0
  bad=0
  while read -r name size sum; do
    count=$((count + 1))
    if [ ! -r "$dir/$name" ]; then
      echo "  $name is missing"; bad=$((bad + 1)); continue
    fi
    if [ "$(stat -c %s "$dir/$name")" != "$size" ] || [ "$(sha256sum "$dir/$name" | cut -d' ' -f1)" != "$sum" ]; then
      echo "  $name differs from the manifest"; bad=$((bad + 1))
    fi
  done < <(sed -n '/^file /,$p' "$manifest" | tail -n +2)
  [ "$count" -gt 0 ] || fail "$manifest lists no file"
  [ "$bad" -eq 0 ] || fail "$bad of $count files differ from $manifest"
  echo "PASS  handoff_manifest.sh: $count files match $manifest"
  exit 0
fi

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

dir=${1:?usage: handoff_manifest.sh DIR DATABASE RUN}
database=${2:?usage: handoff_manifest.sh DIR DATABASE RUN}
run=${3:?usage: handoff_manifest.sh DIR DATABASE RUN}
[ -r "$database" ] || fail "cannot read $database"

commit=$(git rev-parse HEAD 2>/dev/null) || fail "no git commit"
if [ -n "$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then
  state="with uncommitted changes"
else
  state="clean"
fi

files=$(cd "$dir" && ls | grep -v '^MANIFEST$' | sort)
[ -n "$files" ] || fail "$dir holds no view"

{
  printf "%-10s %s\n" commit "$commit ($state)"
  printf "%-10s %s\n" run "$run"
  if [ "${HANDOFF_PARASITICS:-extract}" = placement ]; then
    printf "%-10s %s\n" parasitics "placement estimates, not for hand-off"
  else
    printf "%-10s %s\n" parasitics "extracted"
  fi
  printf "%-10s %s\n" database "$database"
  printf "%-10s %s\n" sha256 "$(sha256sum "$database" | cut -d' ' -f1)"
  printf "%-10s %s\n" written "$(date -u '+%Y-%m-%d %H:%M UTC')"
  printf "\n%-24s %12s  %s\n" file size sha256
  for name in $files; do
    printf "%-24s %12s  %s\n" "$name" "$(stat -c %s "$dir/$name")" "$(sha256sum "$dir/$name" | cut -d' ' -f1)"
  done
} > "$dir/MANIFEST" || fail "cannot write $dir/MANIFEST"

echo "PASS  handoff_manifest.sh: $(echo "$files" | wc -l) files in $dir/MANIFEST"
