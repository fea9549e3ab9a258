#!/bin/bash
# Four-state simulation for the project's own checks, in poppy.
# Usage: tools/simulate.sh --top MODULE --seed N [--define NAME[=VALUE]]...
#   [--no-timing] [--random-start MODULE] FILE... [+PLUSARG]...
# Compiles and runs at once, and exits non-zero on $error, $fatal or a failed assertion.
set -euo pipefail

# Cell models without a time unit take the bench's
options=(sim --threads 4 --build-threads 4 --timescale 1ns/1ps)
seed=""
random_module=""
while [ $# -gt 0 ]; do
  case $1 in
    --top) options+=(--top "$2"); shift 2 ;;
    --seed) seed=$2; options+=(--seed "$2"); shift 2 ;;
    --define) options+=("-D$2"); shift 2 ;;
    --no-timing) options+=(-nospecify); shift ;;
    --random-start) random_module=$2; shift 2 ;;
    --*) echo "simulate.sh: unknown option $1" >&2; exit 2 ;;
    *) options+=("$1"); shift ;;
  esac
done
if [ -z "$seed" ]; then
  echo "simulate.sh: no --seed given" >&2
  exit 2
fi

# A random start state: the module runs in two states from random values drawn from the seed
if [ -n "$random_module" ]; then
  options+=("--two-state=random:$seed" --two-state-module "$random_module")
fi

exec poppy "${options[@]}"
