#!/usr/bin/env bash
# Run-time copy of the ASAP7 platform without the withdrawn two-port 128x64 shape
set -euo pipefail

withdrawn=fakeregfile_128x64
source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target_dir=${PLATFORM_DIR:-/tmp/queanbeyan-ssd-kit/asap7}

[ -d "$source_dir" ] || { echo "kit: no platform at $source_dir" >&2; exit 1; }
case "$target_dir" in
  "$source_dir"|"$source_dir"/*) echo "kit: refusing to write inside $source_dir" >&2; exit 1 ;;
esac
case "$(realpath -m "$target_dir")" in
  "$(git -C "$(dirname "$0")" rev-parse --show-toplevel 2>/dev/null || echo /nonexistent)"/*)
    echo "kit: the copy must lie outside the repository" >&2; exit 1 ;;
esac

# files that name the shape, binary and packed ones included
# grep reads each stream to its end (no -q), so pipefail never sees zcat cut short.
names_withdrawn() {
  local dir=$1
  grep -rla --exclude='*.gz' -e "$withdrawn" "$dir" || true
  find "$dir" -name '*.gz' -type f -print0 | while IFS= read -r -d '' packed; do
    if zcat "$packed" | grep -a -e "$withdrawn" > /dev/null; then echo "$packed"; fi
  done
  find "$dir" -name "*${withdrawn}*" -print
}

# The copy must differ from the platform only by the shape's own files: same tree, same bytes.
verify() {
  local dir=$1 named report
  named=$(names_withdrawn "$dir" | sort -u)
  if [ -n "$named" ]; then
    echo "kit: $dir still names $withdrawn in:" >&2
    echo "$named" >&2
    return 1
  fi
  report=$(diff -rq --no-dereference "$source_dir" "$dir" || true)
  if [ -z "$report" ]; then
    echo "kit: $dir is a plain copy, nothing was removed" >&2
    return 1
  fi
  if echo "$report" | grep -v -e "^Only in ${source_dir}[^:]*: [^ ]*${withdrawn}[^ ]*\$" | grep -q .; then
    echo "kit: $dir differs from the platform beyond the withdrawn shape:" >&2
    echo "$report" | grep -v -e "^Only in ${source_dir}[^:]*: [^ ]*${withdrawn}[^ ]*\$" >&2
    return 1
  fi
  echo "$report" | sed -e "s|^Only in ${source_dir}/*\([^:]*\): |kit: removed \1/|" -e 's|removed /|removed |'
}

if [ -d "$target_dir" ] && verify "$target_dir" >/dev/null 2>&1; then
  echo "kit: $target_dir is up to date"
  exit 0
fi

# Build beside the target and swap it in whole, so a cut run leaves no half copy behind.
parent=$(dirname "$target_dir")
mkdir -p "$parent"
staging=$(mktemp -d "$parent/.asap7.XXXXXX")
trap 'rm -rf "$staging"' EXIT
cp -a "$source_dir/." "$staging/"

# The shape's own views are its LEF, Liberty and Verilog model. No list of this platform
# names it; should a later one do so, we stop rather than edit the list.
views=$(find "$staging" -name "*${withdrawn}*" -type f)
[ -n "$views" ] || { echo "kit: no views of $withdrawn found in $source_dir" >&2; exit 1; }
for view in $views; do
  grep -q -e "$withdrawn" "$view" || { echo "kit: $view does not describe $withdrawn" >&2; exit 1; }
  rm -f "$view"
done

listed=$(names_withdrawn "$staging" | sort -u)
if [ -n "$listed" ]; then
  echo "kit: these files still name $withdrawn and are not its own views:" >&2
  echo "$listed" >&2
  exit 1
fi

verify "$staging"
rm -rf "$target_dir"
mv "$staging" "$target_dir"
trap - EXIT
echo "kit: platform copy in $target_dir"
