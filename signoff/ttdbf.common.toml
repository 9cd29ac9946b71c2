# Entries that both revisions share: the macros, the scan ports that layout adds, and the clock-domain crossings. The
# I/O ECO revision changes none of them.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_reg_n"]
modes = ["func"]
reason = "outside asynchronous resets, released through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.bridge_request", "u_reg_port.acknowledge"]
modes = ["func"]
reason = "register bridge request and acknowledge, each a level held until the other side answers, through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ctrl_page", "u_reg_port.ctrl_run"]
modes = ["func"]
reason = "CTRL.RUN and CTRL.PAGE, static between register writes, through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.dsp_running", "u_reg_port.dsp_active", "u_reg_port.dsp_pending", "page_taken"]
modes = ["func"]
reason = "clk_dsp status levels for STATUS, through a two-flop synchronizer on clk_reg that no reset clears, so they stay valid through a clk_reg reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.event_toggle", "u_reg_port.event_seen"]
modes = ["func"]
reason = "status event toggles into clk_reg and their echo back into clk_dsp, each flipped only after the previous flip was echoed, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["port_table_write_data", "port_table_write", "port_table_address", "u_reg_port.hold_address*", "u_reg_port.hold_page"]
modes = ["func"]
reason = "request fields held by the host until reg_ack and taken in clk_dsp only when the synchronized request level arrives"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.return_reject", "u_reg_port.return_data"]
modes = ["func"]
reason = "answer fields held in clk_dsp until the next request and taken in clk_reg only when the synchronized acknowledge level arrives"
