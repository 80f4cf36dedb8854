#!/bin/sh
# Deliberate bug: the feature store takes the word half and write data only on configuration writes, so a read can return the other half.
set -e
sed -i 's/\.enable(config_request),/.enable(config_request \&\& config_write),/' rtl/allier_feature_store.sv
grep -q "\.enable(config_request && config_write)," rtl/allier_feature_store.sv
