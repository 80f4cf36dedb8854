#!/bin/sh
# Deliberate test bug: no lost transfer ever sets STATUS.det_overflow in the patched copy.
set -e
rm -f build/eco/src/.applied
make --no-print-directory eco-src
sed -i "s/end else if (detection_transfer \&\& (\&detections)/end else if (1'b0 \&\& detection_transfer \&\& (\&detections)/" build/eco/src/rtl/allier_regs.sv
grep -q "end else if (1'b0 && detection_transfer && (&detections)" build/eco/src/rtl/allier_regs.sv
