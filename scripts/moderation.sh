#!/usr/bin/env bash
# Final revision's sources: the frozen rtl/, model/ and tb/ with every eco/moderation patch applied
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/moderation

# Without the RTL patch the copy would be the base design under the final name
if [ ! -f "$root/eco/moderation/rtl.patch" ]; then
  echo "moderation: eco/moderation/rtl.patch is missing" >&2
  exit 1
fi

rm -rf "$out"
mkdir -p "$out"
cp -r "$root/rtl" "$root/model" "$root/tb" "$out/"

# Patches in name order. We pass --forward so that a reversed or already
# applied patch fails instead of asking, since make may run without a terminal.
cd "$out"
for patch_file in $(LC_ALL=C ls "$root"/eco/moderation/*.patch); do
  echo "moderation: applying ${patch_file#"$root"/}"
  if ! patch -p1 --fuzz=0 --no-backup-if-mismatch --forward -i "$patch_file"; then
    echo "moderation: ${patch_file#"$root"/} does not apply" >&2
    exit 1
  fi
done
