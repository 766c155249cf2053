#!/bin/bash
# Lists each layout stage as kept or to run, from the stamps in build/stamps
#   scripts/stage_status.sh
# Takes the stage commands from make -n, so it runs no stage. Exits 3 when a
# stage would run. A stage after one that would run is judged on the output
# that stands, so it may show as kept and still run in a make.

set -euo pipefail
cd "$(dirname "$0")/.."

targets=(placed cts grt route eco final views)
commands=$(for target in "${targets[@]}"; do
  make -n --no-print-directory "$target"
done | awk '
  /^scripts\/stage\.sh / { block = $0; open = 1 }
  open && !/^scripts\/stage\.sh / { block = block "\n" $0 }
  open && !/\\$/ { print block; print "\x1e"; open = 0 }
')

total=0
running=0
while IFS= read -r -d $'\x1e' command; do
  [[ -n ${command//[$'\n']/} ]] || continue
  line=$(STAGE_CHECK=1 bash -c "$command")
  echo "$line"
  total=$((total + 1))
  [[ $line == *"would run" ]] && running=$((running + 1))
done < <(printf '%s' "$commands")

if [[ $total -ne ${#targets[@]} ]]; then
  echo "stage_status.sh: found $total stage commands, expected ${#targets[@]}" >&2
  exit 1
fi
echo "$((total - running)) of $total stages kept"
[[ $running -eq 0 ]] || exit 3
