#!/bin/sh
# Deliberate bug: each bank arbiter's masked search takes the complement of its term for the ports below, so a masked port wins only behind another.
set -e
sed -i 's/masked_first\[p\] = masked\[p\] && !masked_seen;/masked_first[p] = masked[p] \&\& masked_seen;/' rtl/allier_hub_bank_arbiter.sv
grep -q "masked_first\[p\] = masked\[p\] && masked_seen;" rtl/allier_hub_bank_arbiter.sv
