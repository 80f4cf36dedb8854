#!/bin/sh
# Deliberate test bug: a W1C of STATUS.det_overflow wins over a loss at the same edge.
set -e
sed -i "s/ \&\& !(perform \&\& access_write \&\& is_detections)) begin/ \&\& !(perform \&\& access_write \&\& is_detections) \&\& !(perform \&\& access_write \&\& is_status \&\& access_data[2])) begin/" rtl/allier_regs.sv
grep -q "is_detections) && !(perform && access_write && is_status && access_data\[2\])) begin" rtl/allier_regs.sv
