# ldpc_slice, revision B: the payload bus on the east half of the south edge, an ECO on revision A's final database
include = ["signoff/ldpc_slice.limits.toml", "signoff/ldpc_slice.feed.toml"]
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
  "u_decision_unit.fill_pointer", "u_llr_writer.ready_q*"]
reason = "revision B is an ECO on revision A's routed database: macros and clock tree frozen, at most 3% of instances added or moved, new flops on existing clock nets"

# At most 3% of revision A's cells added or moved, counted against its synthesized cells
[[goal]]
figure = "eco_cells_pct"
value = "100.0 * (cells_added + cells_moved) / synth_cells"
max = 3.0

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# Power on steady traffic
# The workload run fills the window in about 1.2 us and starts its flush drain at about 25.3 us of its
# 26.2 us, so power and drop are taken between the two, while every slot of the window is busy.
# The chip grid's feed points on the M7 straps are generated into ldpc_slice.feed.toml.
[power]
workload = "test=workload"
from_ns = 2000
to_ns = 24500

# Table commit, hclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.commit_req"]
to = ["u_table_store.u_sync_commit.meta"]
reason = "four-phase commit request, raised only after the acknowledge is seen low"

[[crossing]]
scheme = "synchroniser"
from = ["u_table_store.ack"]
to = ["u_ahb_regs.u_sync_commit_ack.meta"]
reason = "four-phase commit acknowledge, follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.g_slot[*].g_word[*].value", "u_ahb_regs.spacing"]
to = ["u_table_store.g_slot[*].tables", "u_table_store.spacing"]
reason = "staging set and TERM_SPACING are locked while the commit request is up, and copied only when the synchronized request is seen and the acknowledge is still low"

# Counter snapshot, clk to hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.snapshot_req"]
to = ["u_decision_unit.u_sync_snapshot.meta"]
reason = "four-phase snapshot request from the AHB side"

[[crossing]]
scheme = "synchroniser"
from = ["u_decision_unit.ack"]
to = ["u_ahb_regs.u_sync_snapshot_ack.meta"]
reason = "four-phase snapshot acknowledge, raised at the edge that captures the counters"

[[crossing]]
scheme = "qualified"
from = ["u_decision_unit.capture"]
to = ["u_ahb_regs.counters"]
reason = "both counters are captured in one clk cycle and held while the acknowledge is up, and the AHB copy is clocked only when the synchronized acknowledge is seen in the request state"

# Control and status bits
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.flush_q"]
to = ["u_window_control.u_sync_flush.meta"]
reason = "FLUSH is a level that software holds, and a shift acts on it only after the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_table_store.default_q"]
to = ["u_ahb_regs.u_sync_default.meta"]
reason = "STATUS.DEFAULT_SET, a level read by software up to three hclk cycles late"

[[crossing]]
scheme = "synchroniser"
from = ["u_window_control.empty_status"]
to = ["u_ahb_regs.u_sync_empty.meta"]
reason = "STATUS.WINDOW_EMPTY, a clk register of the slot flags' NOR, read by software up to four hclk cycles late"

# Decoder reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta", "u_reset_sync.sync"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer"

# Coverage
[[coverage.exclude]]
module = "window_control"
text = ["default: circulant_shift = 6'd0;"]
reason = "the sequencer calls circulant_shift with an edge index of 0 to 2 and a column of 0 to 14 only, so the default item is never selected"

# AHB-Lite inputs that the register block does not need
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]", "hwdata[30]", "hwdata[31]"]
reason = "a slave without wait-state bursts or protection ignores hburst, hprot and hmastlock; htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY; no register has bits 30 and 31"
