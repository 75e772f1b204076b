#!/bin/sh
# Samples the machine's used memory every 20 s until killed, and keeps the peak in the last line of FILE
out=$1
peak=0
start=$(date +%s)
: > "$out"
trap 'exit 0' TERM INT
while :; do
    used=$(free -m | awk '/^Mem:/ {print $3}')
    if [ "$used" -gt "$peak" ]; then
        peak=$used
        echo "peak memory $peak MB of $(free -m | awk '/^Mem:/ {print $2}') MB, $(( $(date +%s) - start )) s into the sign-off runs" >> "$out"
    fi
    sleep 20
done
