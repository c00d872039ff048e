#!/usr/bin/env bash
# usage: layout_stamps.sh REVISION STAMPS LAST_STAGE STAGE "INPUTS" [STAGE "INPUTS" ...]

# A stage's inputs name the previous stage's stamp, which is hashed as it is
# recomputed here and not as it stands in the folder, because make rewrites
# each stamp before the next one reads it.
set -uo pipefail

if [ $# -lt 5 ] || [ $(( ($# - 3) % 2 )) != 0 ]; then
  echo "layout_stamps: FAIL (usage: layout_stamps.sh REVISION STAMPS LAST_STAGE STAGE INPUTS ...)"
  exit 2
fi
revision=$1
stamps=$2
last=$3
shift 3

stages=()
for ((index = 1; index <= $#; index += 2)); do
  stages+=("${!index}")
done
if [[ " ${stages[*]} " != *" $last "* ]]; then
  echo "layout_stamps: FAIL (no stage $last among ${stages[*]})"
  exit 2
fi

declare -A recomputed
status=0
checked=()

while [ $# -gt 0 ]; do
  stage=$1
  inputs=$2
  shift 2
  stamp=$stamps/$stage.sha

  # make hands each input to the stamp once, in order
  listing=
  declare -A seen=()
  for file in $inputs; do
    [ "$file" = FORCE ] && continue
    [ -n "${seen[$file]:-}" ] && continue
    seen[$file]=1
    if [ -n "${recomputed[$file]:-}" ]; then
      hash=$(printf '%s\n' "${recomputed[$file]}" | sha256sum | cut -d' ' -f1)
      listing+="$hash  $file"$'\n'
    elif [ -f "$file" ] && line=$(sha256sum "$file"); then
      listing+=$line$'\n'
    else
      echo "layout_stamps: FAIL $stage (input $file is missing)"
      status=1
      listing+="missing  $file"$'\n'
    fi
  done
  unset seen
  if [ -z "$listing" ]; then
    echo "layout_stamps: FAIL $stage (no inputs given)"
    status=1
  fi

  recomputed[$stamp]=$({ printf '%s\n' "$revision"; printf '%s' "$listing"; } | sha256sum)
  if [ ! -f "$stamp" ]; then
    echo "layout_stamps: FAIL $stage (no stamp at $stamp)"
    status=1
  elif ! printf '%s\n' "${recomputed[$stamp]}" | cmp -s - "$stamp"; then
    echo "layout_stamps: FAIL $stage ($stamp differs from this checkout's inputs)"
    status=1
  fi
  checked+=("$stage")

  [ "$stage" = "$last" ] && break
done

if [ $status != 0 ]; then
  echo "layout_stamps: FAIL $stamps was not built from this checkout's files (revision $revision)"
  exit 1
fi
echo "layout_stamps: PASS $stamps, revision $revision (${checked[*]})"
