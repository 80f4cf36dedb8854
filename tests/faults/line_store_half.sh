#!/bin/sh
# Deliberate bug: the builder reads the half of the line store that its own row writes.
set -e
sed -i 's/assign read_address = {~stage1_slot\[0\], stage1_column};/assign read_address = {stage1_slot[0], stage1_column};/' rtl/allier_builder.sv
grep -q "assign read_address = {stage1_slot\[0\], stage1_column};" rtl/allier_builder.sv
