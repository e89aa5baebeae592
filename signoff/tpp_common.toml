# about 55,000 cells on a 2 mm2 die: every tool gets three times its usual time
patience = 3

# The kit's extra rules run on one core; in run 11 their first part had not ended after 78 minutes, and
# the run reached no verdict. A release of over 10,000 cells leaves them out; so does every run here.
[decks]
extra_rules = false

# release 1.1: workload power at the typical corner, 25% under release 1.0's 74.58 mW (run 25)
[[goal]]
figure = "power_mw"
max = 56.0

# the abstract and pin order of release 1.0, which the chip floorplan has frozen (views/README.rst)
[[rebuilt]]
committed = "views/tpp.lef"
built = "build/views/tpp.lef"

[[rebuilt]]
committed = "views/tpp_pins.csv"
built = "build/views/tpp_pins.csv"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement into the scan ports that the RTL ties off"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[30]", "pwdata[31]"]
reason = "APB accesses are word aligned and no register is wider than 30 bits"

# crossings between clk and pclk, and the reset releases
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.state[2]", "u_config.ack", "u_apb.down_seen", "u_config.down_taken"]
reason = "the APB request (high exactly in WAIT, so synthesis makes it the state's one-hot WAIT flop u_apb.state[2]), its acknowledge, the front end's sign that it has seen the clk domain's reset and the clk side's answer to that sign each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write", "u_apb.req_addr", "u_apb.req_wdata"]
reason = "held from the request until the acknowledge returns, and taken in clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.ack_err", "u_config.ack_rdata"]
reason = "held from the acknowledge until the next request, and taken in pclk only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_clk.stage1", "u_rst_clk.stage2", "u_rst_mon.stage1"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through a two-flop synchronizer in clk; in pclk it clears the first of three stages, whose last changes only at pclk edges"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_pclk.stage1", "u_rst_pclk.stage2"]
modes = ["func"]
reason = "presetn is asserted asynchronously and released through a two-flop synchronizer in pclk"

# In the shift mode test_mode bypasses the reset synchronizers, so the reset pins reach every register's reset
# directly; with scan_en free, the capture paths are searched as well
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in scan test the tester drives rst_n and presetn from the pins and holds them steady around each shift and capture, with test_mode 1"
