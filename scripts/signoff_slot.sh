#!/usr/bin/env bash
# Run a command while holding one of N slots, waiting until one is free.
# Usage: signoff_slot.sh FOLDER N COMMAND...
# Each slot is a lock file FOLDER/slotK.lock, held by flock for the command's whole run, so that at most N such
# commands run at once. A sign-off run holds about 11.5 GB in its own process and 14 to 20 GB in all, so two
# fit in the machine's 47 GB and three do not. The command's exit code is returned.
set -u
if [ $# -lt 3 ]; then
  echo "usage: $0 FOLDER N COMMAND..." >&2
  exit 2
fi
folder=$1
slots=$2
shift 2
mkdir -p "$folder"
# flock -n exits with BUSY where the lock is held; no command of this project exits with that code
busy=203
waited=0
while true; do
  for slot in $(seq 1 "$slots"); do
    flock -n -E $busy "$folder/slot$slot.lock" "$@"
    rc=$?
    if [ $rc -ne $busy ]; then
      exit $rc
    fi
  done
  if [ $waited -eq 0 ]; then
    echo "slot: all $slots slots busy, waiting for one ($(date -u +%H:%M:%S) UTC)"
  fi
  waited=1
  sleep 20
done
