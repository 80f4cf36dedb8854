#!/bin/sh
# Deliberate bug: a bank arbiter's address register is clocked only on a granted read, so a builder write goes out with a stale address.
set -e
sed -i 's/\.enable(bank_open),/.enable(any_request),/' rtl/allier_hub_bank_arbiter.sv
grep -q "\.enable(any_request)," rtl/allier_hub_bank_arbiter.sv
