#!/usr/bin/env bash
# ============================================================================
# check_withdrawn.sh : fail where the withdrawn macro is named
# ============================================================================
set -uo pipefail

withdrawn=fakeregfile_128x64

if (( $# == 0 )); then
  echo "usage: $0 PATH..." >&2
  exit 2
fi

found=0
checked=0

for path in "$@"; do
  if [[ ! -e $path ]]; then
    echo "check_withdrawn: $path does not exist" >&2
    exit 2
  fi

  # Names of files, folders and link targets
  while IFS= read -r -d '' entry; do
    echo "check_withdrawn: $entry is named after $withdrawn"
    found=1
  done < <(find "$path" -name "*$withdrawn*" -print0)

  while IFS= read -r -d '' link; do
    if [[ $(readlink "$link") == *"$withdrawn"* ]]; then
      echo "check_withdrawn: $link points to $withdrawn"
      found=1
    fi
  done < <(find "$path" -type l -print0)

  # Contents, compressed files unpacked
  while IFS= read -r -d '' file; do
    case $file in
      *.gz)
        zcat -- "$file" | grep -a -c -F -- "$withdrawn" > /dev/null
        status=("${PIPESTATUS[@]}")
        if (( status[0] != 0 )); then
          echo "check_withdrawn: $file can't be unpacked" >&2
          exit 2
        fi
        result=${status[1]}
        ;;
      *)
        grep -a -q -F -- "$withdrawn" "$file"
        result=$?
        ;;
    esac

    case $result in
      0)
        echo "check_withdrawn: $file names $withdrawn"
        found=1
        ;;
      1) ;;
      *)
        echo "check_withdrawn: $file can't be read" >&2
        exit 2
        ;;
    esac
    checked=$((checked + 1))
  done < <(find "$path" -type f -print0)
done

if (( found )); then
  echo "check_withdrawn: FAIL, $withdrawn is named"
  exit 1
fi

if (( checked == 0 )); then
  echo "check_withdrawn: no file to check under $*" >&2
  exit 2
fi

echo "check_withdrawn: PASS, $checked files hold no $withdrawn"
