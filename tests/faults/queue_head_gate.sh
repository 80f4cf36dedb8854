#!/bin/sh
# Deliberate bug: the head entry of a hub port queue is clocked only on a push, so a pop without one leaves the head in place.
set -e
sed -i 's/assign entry_open\[i\] = push || valid\[i+1\];/assign entry_open[i] = push;/' rtl/allier_hub_port_queue.sv
grep -q "assign entry_open\[i\] = push;" rtl/allier_hub_port_queue.sv
