#!/bin/sh
# Deliberate test bug: the count of the patched copy no longer stops at 0xFFFF.
set -e
make --no-print-directory eco-src
sed -i 's/detection_transfer \&\& !(\&detections)/detection_transfer/' build/eco/src/rtl/allier_regs.sv
grep -q "end else if (detection_transfer) begin" build/eco/src/rtl/allier_regs.sv
