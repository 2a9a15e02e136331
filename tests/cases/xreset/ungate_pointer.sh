#!/bin/sh
# Takes the crossing reset off the Gray pointer that the far end reads, in a copy of cdc_gray_pointer.sv
set -e
grep -q 'assign gray = gray_q & {WIDTH{rst_n}};' "$1"
sed -i 's/assign gray = gray_q & {WIDTH{rst_n}};/assign gray = gray_q;/' "$1"
