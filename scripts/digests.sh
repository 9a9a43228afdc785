#!/usr/bin/env bash
# Usage: scripts/digests.sh check|write [BUILD]
set -uo pipefail
cd "$(dirname "$0")/.."

mode=${1:-check}
root=${2:-build}
list=flow/digests.txt

# RELEASED DATABASES THROUGH PLACEMENT, AND THE DERIVATIVE'S NETLIST
files=(
  synth/efw.v
  flow/3_place.odb
  efw120/synth/efw.v
  efw120/flow/3_place.odb
  efw3/synth/efw.v
  efw3/flow/3_place.odb
  efw2mp/synth/efw.v
)

case $mode in
  write)
    for file in "${files[@]}"; do
      [ -f "$root/$file" ] || { echo "DIGESTS FAIL $root/$file is missing"; exit 1; }
    done
    {
      echo "# SHA-256 of the synthesized netlists and placed databases of the release build, and of"
      echo "# the two-megapixel derivative's synthesized netlist."
      echo "# Written by scripts/digests.sh write; a change here is a flow change."
      for file in "${files[@]}"; do
        echo "$(sha256sum < "$root/$file" | cut -c1-64)  $file"
      done
    } > "$list"
    echo "DIGESTS written to $list from $root"
    ;;
  check)
    [ -f "$list" ] || { echo "DIGESTS FAIL $list is missing"; exit 1; }
    count=0
    while read -r digest file; do
      case $digest in '#'*|'') continue ;; esac
      if [ ! -f "$root/$file" ]; then
        echo "DIGESTS FAIL $root/$file is missing"
        exit 1
      fi
      actual=$(sha256sum < "$root/$file" | cut -c1-64)
      if [ "$actual" != "$digest" ]; then
        echo "DIGESTS FAIL $root/$file differs from the release build ($actual, listed $digest)"
        exit 1
      fi
      count=$((count + 1))
    done < "$list"
    if [ "$count" -ne "${#files[@]}" ]; then
      echo "DIGESTS FAIL $list lists $count files, expected ${#files[@]}"
      exit 1
    fi
    echo "DIGESTS PASS $count files equal to the release build"
    ;;
  *)
    echo "usage: scripts/digests.sh check|write [BUILD]"
    exit 2
    ;;
esac
