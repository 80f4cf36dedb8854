#!/bin/sh
# Deliberate test bug: each bank arbiter's round-robin mask loads when no port requests, not at a grant.
set -e
sed -i 's/end else if (any_request) begin/end else if (!any_request) begin/' rtl/allier_hub_bank_arbiter.sv
grep -q "end else if (!any_request) begin" rtl/allier_hub_bank_arbiter.sv
