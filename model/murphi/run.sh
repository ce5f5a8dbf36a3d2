#!/usr/bin/env bash
# Model-check the CDU protocol models with rumur
#
# usage: model/murphi/run.sh [-o OUT_DIR] [-D NAME=VALUE]... [MODEL]...
# MODEL is a model's base name or path. Without one, every run in the list
# below is made. -D overrides a constant, for example -D KEEP_STALE_COMMIT=true.
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out="$root/build/murphi"
limit=300
overrides=()

# default runs: name, model, constants
runs=(
  "cdu_messages cdu_messages"
  "cdu_messages_overflow cdu_messages COMPLETION=false TIME_COUNT=1 LOG_DEPTH=1 SLOT_COUNT=2 PORT_DEPTH=1"
  "cdu_bank_pipeline cdu_bank_pipeline COMPLETION=false"
  "cdu_bank_pipeline_liveness cdu_bank_pipeline LINE_COUNT=2"
)

while getopts "o:D:" option; do
  case $option in
    o) out=$OPTARG ;;
    D) overrides+=("$OPTARG") ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
if [ $# -gt 0 ]; then
  runs=()
  for model in "$@"; do
    runs+=("$(basename "$model" .m) $model")
  done
fi

if ! command -v rumur >/dev/null; then
  echo "FAIL rumur not found (apt package rumur)"
  exit 1
fi
if ! command -v cc >/dev/null; then
  echo "FAIL no C compiler"
  exit 1
fi
mkdir -p "$out" || exit 1

failed=0
for run in "${runs[@]}"; do
  read -r name model constants <<<"$run"
  [ -f "$model" ] || model="$here/$model.m"
  if [ ! -f "$model" ]; then
    echo "FAIL $name: no such model"
    failed=1
    continue
  fi

  # constants of the run, then those set on the command line
  source_file="$out/$name.m"
  cp "$model" "$source_file" || exit 1
  read -r -a pairs <<<"${constants:-}"
  for pair in "${pairs[@]+"${pairs[@]}"}" "${overrides[@]+"${overrides[@]}"}"; do
    constant=${pair%%=*}
    value=${pair#*=}
    if ! grep -Eq "^  $constant: [^;]+;" "$source_file"; then
      echo "FAIL $name: no constant $constant"
      failed=1
      continue 2
    fi
    sed -i -E "s/^  $constant: [^;]+;/  $constant: $value;/" "$source_file"
  done

  # verifier: one thread, stop at the first error, a stuck state is a deadlock
  if ! rumur --threads 1 --deadlock-detection stuck --max-errors 1 \
       --output "$out/$name.c" "$source_file" >"$out/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur could not translate the model"
    cat "$out/$name.rumur.log"
    failed=1
    continue
  fi
  if ! cc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >"$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: compile failed"
    tail -20 "$out/$name.cc.log"
    failed=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$out/$name" >"$out/$name.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1 | sed -E 's/^[[:space:]]*//')

  if [ $code -eq 124 ]; then
    echo "FAIL $name: no result within ${limit} s"
    failed=1
  elif [ $code -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
    echo "FAIL $name: ${states:-no state count} in ${seconds} s, exit code $code"
    grep -A2 "error trace for the error" "$out/$name.log" | sed -n 3p
    echo "trace in $out/$name.log"
    failed=1
  else
    echo "PASS $name: $states in ${seconds} s"
  fi
done

exit $failed
