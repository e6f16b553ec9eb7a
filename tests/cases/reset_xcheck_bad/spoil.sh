#!/bin/bash
# Copies the RTL into $1 and drops the reset of the queue count in dgs_fifo, as a lost reset would.
# The HDR output queue then never knows whether it holds a quad, so hdr_out_valid stays unknown.
set -eu
project=$(cd "$(dirname "$0")/../../.." && pwd)
rm -rf "$1/rtl"
mkdir -p "$1"
cp -r "$project/rtl" "$1/rtl"
sed -i 's/count <= 0;/count <= count;/' "$1/rtl/dgs_fifo.v"
grep -q 'count <= count;' "$1/rtl/dgs_fifo.v"
