#!/usr/bin/env bash
# ============================================================================
# apply.sh : patched copy of the source for the metal-only ECO
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
folders=(rtl model tb tests designs constraints)
marker=.eco-source

fail() {
  echo "apply.sh: $*" >&2
  exit 1
}

# Destination
# The destination is removed and made again, so it must be a copy made by
# this script or a new folder, and never the source tree or a part of it.
dest=$(realpath -m "${1:-$root/build/eco/src}")
case "$root/" in
  "$dest"/*) fail "destination $dest holds the source tree" ;;
esac
for folder in "${folders[@]}" eco; do
  case "$dest/" in
    "$root/$folder"/*) fail "destination $dest is inside $root/$folder" ;;
  esac
done
if [ -e "$dest" ] && [ ! -f "$dest/$marker" ]; then
  fail "$dest exists and is not a copy made by apply.sh"
fi

# Inputs
for folder in "${folders[@]}"; do
  [ -d "$root/$folder" ] || fail "missing source folder $root/$folder"
done
mapfile -t patches < <(cd "$root/eco" && LC_ALL=C ls -1 -- *.patch 2>/dev/null || true)
[ "${#patches[@]}" -gt 0 ] || fail "no patch in $root/eco"

# Copy
mkdir -p "$(dirname "$dest")"
work=$(mktemp -d "$(dirname "$dest")/.apply.XXXXXX")
trap 'rm -rf "$work"' EXIT
for folder in "${folders[@]}"; do
  cp -a "$root/$folder" "$work/$folder"
done

# Patches in name order
# --forward makes patch stop on a patch that is already in the source, and
# --fuzz=0 on any hunk whose context has moved away from the release.
for name in "${patches[@]}"; do
  echo "apply.sh: applying eco/$name"
  if ! patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch \
         -d "$work" -i "$root/eco/$name"; then
    rm -rf "$dest"
    fail "eco/$name does not apply to the source in $root, no copy left in $dest"
  fi
done
if rejects=$(find "$work" -name '*.rej' | grep .); then
  rm -rf "$dest"
  fail "reject files left: $rejects"
fi

# Copy in place
printf '%s\n' "${patches[@]}" > "$work/$marker"
rm -rf "$dest"
mv "$work" "$dest"
trap - EXIT
echo "apply.sh: ${#patches[@]} patch(es) applied in $dest"
