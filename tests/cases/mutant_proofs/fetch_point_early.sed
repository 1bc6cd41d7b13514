# Planted fault: mutant 92 a column early, so the fetch lands before the thresholds are copied
s/(column == 4'd2) & (edge_index == 2'd0);/(column == 4'd1) \& (edge_index != 2'd0);/
s/^module window_control /module window_control_mutant /
