#!/bin/sh
# Drop the second swap and give the third another cell.
set -e
awk '/^#/ {print; next} {n++} n == 2 {next} n == 3 {$3 = $3 "_SPOILED"} {print}' "$1" > "$2"
