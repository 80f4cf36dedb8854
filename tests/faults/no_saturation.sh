#!/bin/sh
# Deliberate test bug: the DETECTIONS count no longer stops at 0xFFFF.
set -e
sed -i 's/detection_transfer \&\& !(\&detections)/detection_transfer/' rtl/allier_regs.sv
grep -q "end else if (detection_transfer) begin" rtl/allier_regs.sv
