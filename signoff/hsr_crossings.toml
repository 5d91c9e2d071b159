# Clock-domain crossings of hsr, each with its scheme

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_request", "u_cdc.config_acknowledge", "u_cdc.table_request_ring", "u_cdc.table_acknowledge",
        "u_cdc.snapshot_request", "u_cdc.snapshot_acknowledge"]
reason = "request and acknowledge of the three four-phase handshakes, each into a two-flop hsr_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "core reset port, released through the two-stage reset synchronizer of the core domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_lane_reset.stage1"]
modes = ["func"]
reason = "core reset port sampled as data by the lane reset synchronizer, which asserts and releases the reset of the logic that drives the table SRAMs on clk edges only"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
modes = ["func"]
reason = "ring reset port, released through the two-stage reset synchronizer of the ring domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_handshake_reset.stage1", "u_handshake_reset.stage2"]
modes = ["func"]
reason = "ring reset port, released on clk through the two-stage synchronizer of the core side of the snapshot handshake, which the core reset does not clear"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.config_staging"]
to = ["u_cdc.cfg_enable_mask", "u_cdc.cfg_road_limit"]
reason = "configuration staging held while the request is up; captured on the synchronized request edge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.table_address", "u_ring.table_data_high", "u_ring.table_data_low", "u_ring.table_write"]
to = ["u_cdc.table_address", "u_cdc.table_wdata", "u_cdc.table_write"]
reason = "table staging held while the table request is up; captured on the synchronized request edge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.ring_table_rdata"]
to = ["u_ring.read_back"]
reason = "read-back hold register held while the acknowledge is up; captured on the synchronized acknowledge edge. An access that a core reset repeats loads the same entry again, so its bits do not change"

[[crossing]]
scheme = "qualified"
from = ["u_status.g_counter[*].hold"]
to = ["u_ring.g_snapshot[*].value"]
reason = "counter snapshot held while the acknowledge is up, and loaded once for each request because a core reset does not clear the core side of the handshake; captured on the synchronized acknowledge edge"
