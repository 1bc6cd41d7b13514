# Mutant 92 of the default draw: the edge compare of the fetch point inverted
s/(column == 4'd2) & (edge_index == 2'd0);/(column == 4'd2) \& (edge_index != 2'd0);/
s/^module window_control /module window_control_mutant /
