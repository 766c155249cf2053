#!/bin/bash
# Runs a flow stage only when the content of its inputs has changed
#   scripts/stage.sh NAME OUTPUT INPUT... -- COMMAND...
# A fresh checkout dates every file anew, so make's date test would rerun
# hours of layout. The stage's stamp holds a digest of its inputs and its
# command, and the stage is skipped while that digest and the output stand.

set -euo pipefail

name=$1
output=$2
shift 2
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
  inputs+=("$1")
  shift
done
if [[ $# -eq 0 ]]; then
  echo "stage.sh: no command for stage $name" >&2
  exit 2
fi
shift
stamps=build/stamps
mkdir -p "$stamps"

# Digest of inputs and command
for input in "${inputs[@]}"; do
  if [[ ! -f $input ]]; then
    echo "stage.sh: stage $name is missing its input $input" >&2
    exit 1
  fi
done
digest=$({
  sha256sum "${inputs[@]}" | cut -d' ' -f1
  printf '%s\n' "$*"
} | sha256sum | cut -d' ' -f1)

if [[ -f $output && -f $stamps/$name && $(cat "$stamps/$name") == "$digest" ]]; then
  echo "stage $name: inputs unchanged, $output kept"
  exit 0
fi

# STAGE_CHECK=1 reports a stage that would run, and runs nothing
if [[ ${STAGE_CHECK:-0} == 1 ]]; then
  echo "stage $name: would run"
  exit 0
fi

# STAGE_ADOPT=1 takes an output that was built from these inputs by hand,
# in another folder say, and writes its stamp without running the stage.
if [[ ${STAGE_ADOPT:-0} == 1 ]]; then
  if [[ ! -f $output ]]; then
    echo "stage.sh: nothing to adopt for stage $name, $output is missing" >&2
    exit 1
  fi
  echo "$digest" >"$stamps/$name"
  echo "stage $name: $output adopted"
  exit 0
fi

rm -f "$stamps/$name"
echo "stage $name: running"
start=$(date +%s)
"$@"
if [[ ! -f $output ]]; then
  echo "stage.sh: stage $name ended without $output" >&2
  exit 1
fi
echo "$digest" >"$stamps/$name"
echo "stage $name: done in $(($(date +%s) - start)) s"
