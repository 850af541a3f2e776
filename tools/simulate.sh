#!/bin/bash
# Four-state simulation of a file list
# Usage: tools/simulate.sh FILE_LIST TOP LOG
set -u
if [ $# -ne 3 ]; then
    echo "usage: tools/simulate.sh FILE_LIST TOP LOG" >&2
    exit 2
fi
poppy sim -f "$1" --top "$2" --seed 1 --threads 1 > "$3" 2>&1
