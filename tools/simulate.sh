#!/bin/sh
# Four-state simulation of a bench
# usage: tools/simulate.sh FILE_LIST TOP [PLUSARG...]
set -eu
files=$1
top=$2
shift 2
exec poppy sim -f "$files" --top "$top" --seed 1 --threads 4 "$@"
