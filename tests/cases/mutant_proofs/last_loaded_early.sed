# Planted fault: mutant 91 without the last-group term, so the window opens in every group
s/issue_run & ~more_groups & (column == 4'd0) & (edge_index == 2'd2);/issue_run \& (column == 4'd0) \& (edge_index != 2'd2);/
s/^module window_control /module window_control_mutant /
