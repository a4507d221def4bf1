#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# refresh_patch.sh  carries an ECO patch onto a changed base file
# ---------------------------------------------------------------------------
# Usage: eco/refresh_patch.sh PATCH FILE [BASE_COMMIT]
# The patch applies to FILE as it stands at BASE_COMMIT (default HEAD); the
# patched copy is merged with FILE's changes since then, and the patch is
# written again against FILE. A conflict stops with the patch unchanged.
set -euo pipefail

patch_file=$1
file=$2
base=${3:-HEAD}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

git show "$base:$file" > "$work/base"
patch --quiet --fuzz=0 --no-backup-if-mismatch --reject-file=- -o "$work/patched" "$work/base" "$patch_file"

cp "$file" "$work/new"
if ! git merge-file -p "$work/patched" "$work/base" "$work/new" > "$work/merged"; then
  echo "$patch_file: the base change meets the patch's own lines; merge by hand" >&2
  exit 1
fi

# Banner kept, hunks rewritten
sed -n '/^--- /q;p' "$patch_file" > "$work/patch"
diff -u --label "$file" --label "$file" "$file" "$work/merged" >> "$work/patch" || true
mv "$work/patch" "$patch_file"
patch --quiet --fuzz=0 --dry-run --reject-file=- -o /dev/null "$file" "$patch_file"
echo "$patch_file: refreshed against $file"
