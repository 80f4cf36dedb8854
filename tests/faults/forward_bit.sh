#!/bin/sh
# Deliberate bug: bit 121 of the forward beat, a column bit of lane 8, is tied to 0 as if it were constant.
set -e
sed -i 's/| (FWD_W'"'"'(1) << (LANE_LOAD_W \* 8))$/| (FWD_W'"'"'(1) << (LANE_LOAD_W * 8 + 1))/' rtl/allier_scheduler.sv
grep -q "(FWD_W'(1) << (LANE_LOAD_W \* 8 + 1))" rtl/allier_scheduler.sv
