#!/bin/sh
# Deliberate test bug: no lost transfer ever sets STATUS.det_overflow.
set -e
sed -i "s/end else if (detection_transfer \&\& (\&detections)/end else if (1'b0 \&\& detection_transfer \&\& (\&detections)/" rtl/allier_regs.sv
grep -q "end else if (1'b0 && detection_transfer && (&detections)" rtl/allier_regs.sv
