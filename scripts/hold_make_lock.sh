#!/usr/bin/env bash
# Make lock holder

# Hold the lock, open on an inherited descriptor, until make process $1
# ends and then until no process carries BUILD_LOCK=$2 in its environment.
# Every recipe of the make and every process that a recipe starts carries
# it, and a killed make leaves them running, still writing the build.
set -u
make_pid=$1
lock=$2

# Wait for the make
tail --pid=$make_pid -s 0.2 -f /dev/null

# Wait for the processes that its recipes left
shown=""
while true; do
    pids=$(grep -lsxzF "BUILD_LOCK=$lock" /proc/[0-9]*/environ | cut -d/ -f3 | grep -vx $$ | sort -n | tr '\n' ' ')
    if [ -z "$pids" ]; then
        break
    fi
    if [ "$pids" != "$shown" ]; then
        echo "processes ${pids% } left running by make process $make_pid" > $lock
        shown=$pids
    fi
    sleep 0.2
done
