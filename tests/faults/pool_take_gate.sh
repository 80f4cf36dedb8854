#!/bin/sh
# Deliberate bug: the pool's state gate leaves out the take, so a taken window stays valid and marked.
set -e
sed -i 's/\.enable    (clear || insert_early || select || take),/.enable    (clear || insert_early || select),/' rtl/allier_scheduler_pool.sv
grep -q "\.enable    (clear || insert_early || select)," rtl/allier_scheduler_pool.sv
