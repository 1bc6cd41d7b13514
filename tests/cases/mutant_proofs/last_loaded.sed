# Mutant 91 of the default draw: the edge compare of last_loaded inverted
s/(column == 4'd0) & (edge_index == 2'd2);/(column == 4'd0) \& (edge_index != 2'd2);/
s/^module window_control /module window_control_mutant /
