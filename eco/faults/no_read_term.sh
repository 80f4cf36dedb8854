#!/bin/sh
# Deliberate test bug: a read of STATUS no longer returns det_overflow in bit 2 in the patched copy.
set -e
rm -f build/eco/src/.applied
make --no-print-directory eco-src
sed -i "s/decode_data\[2:0\] = {det_overflow, line_error, busy};/decode_data[1:0] = {line_error, busy};/" build/eco/src/rtl/allier_regs.sv
grep -q "decode_data\[1:0\] = {line_error, busy};" build/eco/src/rtl/allier_regs.sv
