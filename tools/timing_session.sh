#!/bin/bash
# Timing session in the router's timer, one thread
# Usage: tools/timing_session.sh SCRIPT LOG
set -u
if [ $# -ne 2 ]; then
    echo "usage: tools/timing_session.sh SCRIPT LOG" >&2
    exit 2
fi
laypnr -exit -no_splash -threads 1 "$1" > "$2" 2>&1
