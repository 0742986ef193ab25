# every path asks for 5 ns of hold slack, against a share of 0.01%, so the buffers in place exceed it
set target_ns 5.0
set limit_pct 0.01
