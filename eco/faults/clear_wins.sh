#!/bin/sh
# Deliberate test bug: a W1C of STATUS.det_overflow wins over a loss at the same edge in the patched copy.
set -e
rm -f build/eco/src/.applied
make --no-print-directory eco-src
sed -i "s/ \&\& !(perform \&\& access_write \&\& is_detections)) begin/ \&\& !(perform \&\& access_write \&\& is_detections) \&\& !(perform \&\& access_write \&\& is_status \&\& access_data[2])) begin/" build/eco/src/rtl/allier_regs.sv
grep -q "is_detections) && !(perform && access_write && is_status && access_data\[2\])) begin" build/eco/src/rtl/allier_regs.sv
