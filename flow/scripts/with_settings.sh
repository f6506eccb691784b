#!/usr/bin/env bash
# Usage: with_settings.sh CONFIG [NAME=VALUE]... COMMAND [ARGUMENT]...
# Exports the plain NAME = VALUE lines of a level's config.mk, then runs the
# command through env, so that assignments given here override the file.
# The stage digests name the settings sections that a stage reads, not every
# setting, so an edit of a later stage's section leaves earlier stages
# current.
set -euo pipefail
config=$1
shift
if [ ! -f "$config" ]; then
  echo "with_settings.sh: no settings file $config" >&2
  exit 1
fi
while IFS= read -r line; do
  if [[ $line =~ ^([A-Z_0-9]+)\ *=\ *(.*[^ ])\ *$ ]]; then
    export "${BASH_REMATCH[1]}=${BASH_REMATCH[2]}"
  elif [[ $line =~ ^[A-Z_0-9]+\ *= ]]; then
    echo "with_settings.sh: setting without a value: $line" >&2
    exit 1
  fi
done < "$config"
exec env "$@"
