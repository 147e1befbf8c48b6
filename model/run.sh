#!/bin/sh
# Check one model configuration: run.sh MODEL pass|fail [CONSTANT=VALUE ...]
set -eu

model=$1
expect=$2
shift 2
build=${BUILD:-/var/cache/pawpaw_fdm/model}
source_dir=$(cd "$(dirname "$0")" && pwd)

# Variant source, with each given constant replaced
name=$model
script=
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant : .*;" "$source_dir/$model.m" || { echo "$model.m has no constant $constant" >&2; exit 2; }
  script="$script s/^  $constant : .*;/  $constant : $value;/;"
  name=$name-$(echo "$constant" | tr 'A-Z_' 'a-z-')$value
done
mkdir -p "$build"
sed -e "$script" "$source_dir/$model.m" > "$build/$name.m"

# Verifier
rumur --quiet --pack-state off --output "$build/$name.c" "$build/$name.m"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# Run and compare with the expected outcome
start=$(date +%s)
if "$build/$name" > "$build/$name.log" 2>&1; then
  result=pass
else
  result=fail
fi
seconds=$(($(date +%s) - start))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)
reason=$(grep -m 1 -E 'Assertion failed|invariant .* failed|deadlock' "$build/$name.log" \
  | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: /assertion: /')
printf '%-46s %6s %10s %5ss  %s\n' "$name" "$result" "${states:-?}" "$seconds" "$reason"

if [ "$result" != "$expect" ]; then
  echo "$name: expected $expect, log in $build/$name.log" >&2
  exit 1
fi
