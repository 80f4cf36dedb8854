#!/bin/sh
# Deliberate bug: the forward buffer's skid entry is clocked on every valid beat, so a beat offered while the entry is full overwrites the one it holds.
set -e
sed -i 's/\.enable    (push),/.enable    (in_valid),/' rtl/allier_tile_fwd_buffer.sv
grep -q "\.enable    (in_valid)," rtl/allier_tile_fwd_buffer.sv
