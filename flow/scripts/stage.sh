#!/usr/bin/env bash
# Usage: stage.sh STAMP [-i INPUT]... [-v SETTING]... [-o OUTPUT]... -- COMMAND [ARGUMENT]...
# Runs COMMAND unless STAMP holds the digest of the same inputs' contents, settings and command,
# and every OUTPUT exists. File dates play no part.
set -euo pipefail

stamp=$1
shift
inputs=()
settings=()
outputs=()
while [ $# -gt 0 ]; do
  case $1 in
    -i) inputs+=("$2"); shift 2 ;;
    -v) settings+=("$2"); shift 2 ;;
    -o) outputs+=("$2"); shift 2 ;;
    --) shift; break ;;
    *) echo "stage.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
if [ $# -eq 0 ]; then
  echo "stage.sh: no command for $stamp" >&2
  exit 2
fi

# DIGEST
listing=$(mktemp)
trap 'rm -f "$listing"' EXIT
for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "stage.sh: input $input is missing" >&2
    exit 1
  fi
  printf 'input %s %s\n' "$(sha256sum < "$input" | cut -d' ' -f1)" "$input" >> "$listing"
done
for setting in "${settings[@]}"; do
  printf 'setting %s\n' "$setting" >> "$listing"
done
printf 'command %s\n' "$*" >> "$listing"
digest=$(sha256sum < "$listing" | cut -d' ' -f1)

# SKIP
current=yes
[ -f "$stamp" ] && [ "$(head -n 1 "$stamp")" = "$digest" ] || current=no
for output in "${outputs[@]}"; do
  [ -f "$output" ] || current=no
done
if [ $current = yes ]; then
  echo "stage.sh: $stamp is current"
  exit 0
fi

# RUN
rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
"$@"
for output in "${outputs[@]}"; do
  if [ ! -f "$output" ]; then
    echo "stage.sh: $* left no $output" >&2
    exit 1
  fi
done
{ echo "$digest"; cat "$listing"; } > "$stamp"
