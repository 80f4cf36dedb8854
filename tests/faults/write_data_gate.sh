#!/bin/sh
# Deliberate bug: the shared bank write data register is clocked only on writes to bank 0.
set -e
sed -i 's/\.enable(|write_select),/.enable(write_select[0]),/' rtl/allier_hub.sv
grep -q "\.enable(write_select\[0\])," rtl/allier_hub.sv
