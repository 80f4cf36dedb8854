#!/bin/sh
# Deliberate test bug: a read of STATUS no longer returns det_overflow in bit 2.
set -e
sed -i "s/decode_data\[2:0\] = {det_overflow, line_error, busy};/decode_data[1:0] = {line_error, busy};/" rtl/allier_regs.sv
grep -q "decode_data\[1:0\] = {line_error, busy};" rtl/allier_regs.sv
