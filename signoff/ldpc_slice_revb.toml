# ldpc_slice, revision B: the payload bus on the east half of the south edge, an ECO on revision A's final database
include = ["signoff/ldpc_slice.limits.toml", "signoff/ldpc_slice.feed.toml", "signoff/ldpc_slice.common.toml"]
design = "design.json"
patience = 3

[vars]
revb = "build/revb"

# The RTL is revision A's, so its synthesized netlist is the reference for equivalence.
[files]
synth = "build/flow/synth/ldpc_slice.v"
odb = "$revb/6_final.odb"
gds = "$revb/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldpc_slice_revb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_slice_revb_shift.sdc"]

# Macros, clock tree, logic, outline and port names stay as in revision A. Pin shapes and cell places
# may change, within the ECO rules that scripts/check_revb.tcl holds. The clones of offer_pointer are
# new sinks of the ungated clock leaves nearest to them. The payload outputs and the handshake
# registers now read the select from them, and the repair may change any gate between payload_ready
# and the registers that it feeds, which equiv proves equal to revision A's netlist. The next state of
# the LLR handshake register u_llr_writer.ready_q is rebuilt over its cofactors in llr_valid and
# llr_frame_start (eco/revb_eco.tcl, "Late LLR handshake"), so that the late inputs meet it at a mux
# in front of D: the same function over different gates, which equiv proves as well.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "clock_tree", "logic", "outline"]
except = ["u_decision_unit.offer_pointer_clone*", "payload_data*", "payload_last", "u_decision_unit.offer_pointer",
  "u_decision_unit.out_valid", "u_decision_unit.entry_valid*", "u_decision_unit.counted_last",
  "u_llr_writer.ready_q*"]
reason = "revision B is an ECO on revision A's routed database: macros and clock tree frozen, at most 3% of instances added or moved, new flops on existing clock nets"

# At most 3% of revision A's cells added or moved, counted against its synthesized cells
[[goal]]
figure = "eco_cells_pct"
value = "100.0 * (cells_added + cells_moved) / synth_cells"
max = 3.0

# Power on steady traffic
# The workload run fills the window in about 1.2 us and starts its flush drain at about 25.3 us of its
# 26.2 us, so power and drop are taken between the two, while every slot of the window is busy.
# The chip grid's feed points on the M7 straps are generated into ldpc_slice.feed.toml.
[power]
workload = "test=workload"
from_ns = 2000
to_ns = 24500
