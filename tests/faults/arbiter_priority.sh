#!/bin/sh
# Deliberate bug: bit 0 of each bank arbiter's priority mask reads 1, so port 0 wins every contested grant.
set -e
sed -i 's/assign masked = eligible & {priority_mask, 1'"'"'b0};/assign masked = eligible \& {priority_mask, 1'"'"'b1};/' rtl/allier_hub_bank_arbiter.sv
grep -q "assign masked = eligible & {priority_mask, 1'b1};" rtl/allier_hub_bank_arbiter.sv
