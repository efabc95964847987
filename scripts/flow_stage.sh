#!/bin/bash
# a stage runs again only when the content of its inputs or the key of the
# stage before it has changed. names and dates do not count, so a checkout in
# another folder finds the same keys. an input NAME=value that is no file is a
# make setting, and its text counts.
set -euo pipefail

keys=$1
stage=$2
previous=$3
result=$4
shift 4

inputs=()
settings=()
while [ "$1" != "--" ]; do
    if [[ $1 == *=* && ! -e $1 ]]; then
        settings+=("$1")
    else
        inputs+=("$1")
    fi
    shift
done
shift

key=$( {
    if [ "$previous" != "-" ]; then
        cat "$keys/$previous.key"
    fi
    sha256sum "${inputs[@]}" | cut -d' ' -f1
    for setting in "${settings[@]}"; do
        echo "$setting"
    done
} | sha256sum | cut -d' ' -f1 )

if [ -f "$result" ] && [ "$key" = "$(cat "$keys/$stage.key" 2>/dev/null)" ]; then
    echo "$stage: inputs unchanged since the last run, keeping $result"
    exit 0
fi

# make -n still runs a recipe that calls make, so a dry run records no key
flags=${MAKEFLAGS:-}
flags=${flags%% *}
if [[ $flags != -* && $flags == *n* ]]; then
    echo "$stage: dry run, would run $*"
    exit 0
fi

rm -f "$keys/$stage.key"
"$@"
mkdir -p "$keys"
echo "$key" > "$keys/$stage.key"
