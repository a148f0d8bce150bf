# Clock and reset crossings of the top

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage"]
reason = "core reset, asserted at once and released after two clk edges by opc_rst_sync, whose two flops are the only ones that see rst_n"

# The constraints time trst_n against tck like the other JTAG inputs, so it
# is named here to be searched as the asynchronous clear that it is.
[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_ctrl.u_tap_rst_sync.stage"]
reason = "TAP reset, asserted at once and released after two tck edges by opc_rst_sync, whose output clears the TAP controller, its instruction, start request and tdo asynchronously"

# hresetn falls at any moment and is released by the bus on an hclk edge.
# The constraints time the release as an hclk input, so only the fall
# crosses: into the fabric reset synchronizer, and into the slave's state
# and response flops, which it clears asynchronously.
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ctrl.u_fabric_rst_sync.stage"]
reason = "fabric reset, asserted at once and released after two hclk edges by opc_rst_sync"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ctrl.u_ahb.state", "u_ctrl.u_ahb.ahb_hreadyout", "u_ctrl.u_ahb.ahb_hresp"]
reason = "asynchronous clear of the slave's state and response flops, so that a reset of one edge, falling at any moment, leaves the slave idle with HREADYOUT high. The release comes on an hclk edge, as AHB has it, and is timed as an hclk input (recovery and removal)"

# In scan test the fabric reset bypasses its synchronizer, whose flops are not
# on a chain, and reaches the slave's flops straight from the pin. The tester
# drives hresetn like any other input and holds it steady through shift and
# capture.
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["hresetn"]
to = ["u_ctrl.u_ahb.state", "u_ctrl.u_ahb.ahb_hreadyout", "u_ctrl.u_ahb.ahb_hresp", "u_ctrl.u_ahb.req", "u_ctrl.u_ahb.req_cut", "u_ctrl.u_ahb.req_index", "u_ctrl.u_ahb.req_write", "u_ctrl.u_ahb.req_wdata", "u_ctrl.u_ahb.ahb_hrdata", "u_ctrl.u_ahb.ahb_error"]
reason = "test_mode selects hresetn itself as the fabric reset, and the tester holds it steady through shift and capture"

# Two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_ahb.req"]
to = ["u_ctrl.u_csr.u_sync.stage"]
stages = 2
reason = "AHB-Lite request level into the core, held until the core's acknowledge has come back, or, when a reset or the core going down cuts it, until the core's echo shows that it was seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_csr.req_seen"]
to = ["u_ctrl.u_ahb.u_sync.stage"]
stages = 2
reason = "the core's echo of the request level, which tells the slave that the core has seen a cut request and then its fall"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_csr.ack"]
to = ["u_ctrl.u_ahb.u_sync.stage"]
stages = 2
reason = "acknowledge level of the four-phase handshake, held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_tap.start_req"]
to = ["u_ctrl.u_bist.u_sync.stage"]
stages = 2
reason = "TAP BIST start level, held until its echo comes back"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_bist.tap_echo"]
to = ["u_ctrl.u_tap.u_sync.stage"]
stages = 2
reason = "echo of the synchronized BIST start level, which lets the TAP drop its request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_csr.core_up", "u_ctrl.u_tbl.tbl_valid", "u_ctrl.u_bist.done"]
to = ["u_ctrl.u_ahb.u_sync.stage", "u_ctrl.u_tap.u_sync.stage"]
stages = 2
reason = "status levels (core ready, table loaded, BIST done) for STATUS and the TAP's BIST_STATUS register, each steady for many cycles between changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_bist.bist_hold"]
to = ["u_ctrl.u_ahb.u_sync.stage", "u_ctrl.u_tap.u_sync.stage"]
stages = 2
reason = "BIST busy level for STATUS and BIST_STATUS"

# Handshake data
[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_ahb.req_index", "u_ctrl.u_ahb.req_write", "u_ctrl.u_ahb.req_wdata"]
reason = "request word, loaded with the request level and held until the acknowledge and the echo have fallen. The core samples it only while the synchronized request is high and not yet answered"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_csr.resp_err", "u_ctrl.u_csr.resp_rdata"]
reason = "answer word, loaded at or before the edge that raises the acknowledge and held until the acknowledge falls. The slave samples it in WAIT_CORE on the synchronized acknowledge"

# Status words
[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_bist.pass"]
to = ["u_ctrl.u_ahb.ahb_hrdata"]
reason = "written at the edge that sets BIST done and held until the next start clears done. STATUS masks it with the synchronized done"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_bist.fail"]
to = ["u_ctrl.u_tap.dr_shift"]
reason = "collected one edge before BIST done is set and held until the next run collects, thousands of core cycles after done falls. Capture-DR masks them with the synchronized done"
