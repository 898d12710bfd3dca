#!/bin/sh
# usage: run_read.sh DECK CPU (DECK is a name under decks/)
cd "$(dirname "$0")"
start=$(date +%s)
taskset -c "$2" ngspice -b "decks/$1.sp" > "logs/$1.log" 2>&1
echo "exit $? wall $(( $(date +%s) - start )) s" >> "logs/$1.log"
