#!/bin/sh
# Deliberate bug: the detection words are clocked only on a push, so a pop without one does not shift them.
set -e
sed -i 's/\.enable(push || occupied\[0\]),/.enable(push),/' rtl/allier_scheduler_detections.sv
grep -q "\.enable(push)," rtl/allier_scheduler_detections.sv
