#!/bin/sh
# Deliberate bug: the hub's return tracking starts from the grant instead of the credit, so every response comes a cycle early.
set -e
sed -i 's/return_valid\[1\] <= credit;/return_valid[1] <= pop;/' rtl/allier_hub.sv
grep -q "return_valid\[1\] <= pop;" rtl/allier_hub.sv
