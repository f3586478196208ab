#!/bin/bash
# Usage: tools/fourstate.sh TOP FILE..
set -euo pipefail
top=$1
shift

# The simulator starts every variable at X and exits non-zero on $error or $fatal. Cell timing is left out.
poppy sim --top "$top" --seed 1 --threads 4 --timescale 1ps/1ps -nospecify "$@"
