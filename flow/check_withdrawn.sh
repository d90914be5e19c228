#!/usr/bin/env bash
# Fails when a netlist, LEF list or GDS names the withdrawn fakeregfile_128x64
#   usage: check_withdrawn.sh FILE...
# A LEF list is a text file holding one LEF path a line; each LEF that it names is read too.
set -uo pipefail

withdrawn=fakeregfile_128x64
status=0
checked=0

[ $# -gt 0 ] || { echo "check_withdrawn: no files given" >&2; exit 2; }

# GDS keeps structure names as plain bytes, so a binary grep finds them. grep reads to the end
# (no -q), so that pipefail never sees zcat cut short and takes a match for a miss.
names_shape() {
  case "$1" in
    *.gz) zcat -- "$1" | grep -a -e "$withdrawn" > /dev/null ;;
    *) grep -a -e "$withdrawn" -- "$1" > /dev/null ;;
  esac
}

check_file() {
  local file=$1
  if [ ! -f "$file" ] || [ ! -r "$file" ]; then
    echo "check_withdrawn: FAIL $file: missing or unreadable"
    status=1
    return
  fi
  case "$(basename "$file")" in
    *"$withdrawn"*) echo "check_withdrawn: FAIL $file: file is a view of $withdrawn"; status=1; return ;;
  esac
  if names_shape "$file"; then
    echo "check_withdrawn: FAIL $file names $withdrawn"
    status=1
  else
    checked=$((checked + 1))
  fi
}

for file in "$@"; do
  check_file "$file"
  case "$file" in
    *.lefs|*.lef_list|*.lst)
      [ -s "$file" ] || { echo "check_withdrawn: FAIL $file: empty LEF list"; status=1; continue; }
      while read -r entry; do
        [ -z "$entry" ] || check_file "$entry"
      done < "$file"
      ;;
  esac
done

if [ $status -eq 0 ]; then
  echo "check_withdrawn: PASS, $checked files free of $withdrawn"
else
  echo "check_withdrawn: FAIL"
fi
exit $status
