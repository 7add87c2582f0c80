#!/usr/bin/env bash
# ============================================================================
# setup_platform.sh : run-time ASAP7 platform without the withdrawn macro
# ============================================================================
set -euo pipefail

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target_dir=${1:-build/platform/asap7}
withdrawn=fakeregfile_128x64
script_dir=$(cd "$(dirname "$0")" && pwd)

# ---------------------------------------------------------------- content stamp
# The stamp covers every file and link of the installed platform and both
# scripts, so the copy is made again only when one of them changes.
stamp=$(
  {
    md5sum "$script_dir/setup_platform.sh" "$script_dir/check_withdrawn.sh" | cut -d' ' -f1
    cd "$source_dir"
    find . -type f -print0 | sort -z | xargs -0 md5sum
    find . -type l -printf '%p -> %l\n' | sort
  } | md5sum | cut -d' ' -f1
)

if [[ -f $target_dir/.stamp && $(< "$target_dir/.stamp") == "$stamp" ]]; then
  echo "platform: $target_dir is up to date ($stamp)"
  exit 0
fi

# ---------------------------------------------------------------- copy
work_dir=$target_dir.partial
rm -rf "$work_dir"
mkdir -p "$(dirname "$target_dir")"
cp -a "$source_dir" "$work_dir"

# ---------------------------------------------------------------- withdrawn views
while IFS= read -r -d '' view; do
  echo "platform: dropped ${view#"$work_dir"/}"
  rm -f "$view"
done < <(find "$work_dir" -name "*$withdrawn*" -print0)

# A view that holds other cells beside the withdrawn one can't be cut by
# lines, so it stops the set-up. Other text files lose the lines that name it.
while IFS= read -r -d '' file; do
  case $file in
    *.lef | *.lib | *.v | *.sv | *.gds | *.gds.gz | *.lib.gz | *.db)
      echo "platform: ${file#"$work_dir"/} is a view that names $withdrawn" >&2
      exit 1
      ;;
  esac
  echo "platform: removed lines naming $withdrawn from ${file#"$work_dir"/}"
  sed -i "/$withdrawn/d" "$file"
done < <(grep -r -l -a -F -Z -- "$withdrawn" "$work_dir" || true)

# ---------------------------------------------------------------- check and publish
"$script_dir/check_withdrawn.sh" "$work_dir"

echo "$stamp" > "$work_dir/.stamp"
rm -rf "$target_dir"
mv "$work_dir" "$target_dir"
echo "platform: $target_dir made ($stamp)"
