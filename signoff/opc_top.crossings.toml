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

# Two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_ahb.req"]
to = ["u_ctrl.u_csr.u_sync.stage"]
stages = 2
reason = "AHB-Lite request level into the core, held until the core's acknowledge has come back"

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
reason = "request word, loaded with the request level and held until the acknowledge falls. The core samples it only while the synchronized request is high and not yet answered"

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
