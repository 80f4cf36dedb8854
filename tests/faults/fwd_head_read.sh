#!/bin/sh
# Deliberate bug: the forward output register is clocked whenever the buffer may advance, so it also takes the head while the head is not valid.
set -e
sed -i '/u_fwd_out_gate (/,/);/ s/\.enable    (forward),/.enable    (head_pop | ~head_valid),/' rtl/allier_tile.sv
grep -A2 "u_fwd_out_gate (" rtl/allier_tile.sv | grep -q "\.enable    (head_pop | ~head_valid),"
