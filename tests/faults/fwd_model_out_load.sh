#!/bin/sh
# Deliberate bug: the property's model of release 1.4's buffer loads its out entry whenever it may advance, as the gated buffer does, so it takes in_data while no beat is pushed.
set -e
sed -i '/out_data_1_4 <= skid_data_1_4;/,/out_data_1_4 <= in_data;/ s/else if (push_1_4)$/else/' proofs/allier_tile_fwd_buffer_check.sv
grep -B1 "out_data_1_4 <= in_data;" proofs/allier_tile_fwd_buffer_check.sv | grep -q "^ *else$"
