include = ["signoff/ondangwa_wis.limits.toml", "signoff/ondangwa_wis.bumps.toml"]
design = "design.json"
patience = 6

# The flow's results of the released variant; a trial variant is judged with -D results=FOLDER.
[vars]
results = "build/flow/results/asap7/ondangwa_wis/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The platform's register file ships a model with other pin names, so ours stands in.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ondangwa_wis_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ondangwa_wis_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and their chains stitched by location after global placement"

# POWER
# The bump feed points are generated into signoff/ondangwa_wis.bumps.toml.
[power]
workload = "test=workload"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register file never inserts a wait state and never answers ERROR, so HREADYOUT is tied high and HRESP low"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every transfer is a word transfer at ahb_haddr[11:2], and only ahb_htrans[1] tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]",
         "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
         "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
         "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]",
         "ahb_hwdata[31]"]
reason = "the widest writable field is TX_MAX_BLOCKS with 11 bits, and bits above a field ignore writes"

# CROSSINGS
# FIFO words cross inside the two-clock SRAM, where no register pair is seen, so they need no entry. Shift
# mode only shifts the chains and is not searched, so the resets have an entry in func alone. ahb_hresetn
# is released on an hclk edge and timed as an AHB input, so it is no crossing.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst0_n", "rx_rst1_n", "tx_rst_n"]
to = ["u_core_reset_sync.stage[*].value", "u_rx0_reset_sync.stage[*].value", "u_rx1_reset_sync.stage[*].value",
      "u_tx_reset_sync.stage[*].value", "u_core_reset_seen.stage[*].value", "u_rx0_reset_seen.stage[*].value",
      "u_rx1_reset_seen.stage[*].value", "u_tx_reset_seen.stage[*].value"]
modes = ["func"]
reason = "each asynchronous reset enters only its own domain's two-stage wis_reset_sync, used as a synchronous reset behind it, and a four-stage wis_reset_sync in hclk that the counter transfers read as a level"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test controls that the tester sets before a mode starts and holds through it, fixed by case analysis in each sign-off mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo*.write_gray", "u_rx_fifo*.read_gray", "u_tx_fifo*.write_gray", "u_tx_fifo*.read_gray"]
reason = "FIFO pointers in Gray code, published from a register one cycle after the SRAM write, so one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo*.core_state[1]", "u_rx_fifo*.line_need", "u_rx_fifo*.line_break", "u_rx_fifo*.line_echo",
        "u_tx_fifo*.core_state[1]", "u_tx_fifo*.line_need", "u_tx_fifo*.line_echo"]
reason = "flush handshake levels, each held until the far side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_monitor_*.line_toggle"]
reason = "line clock toggle, sampled in core_clk to detect a stopped line clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_term*.oof", "u_rx_term*.lop", "u_rx_term*.ais_p", "u_rx_term*.u_framer.lof",
        "u_clock_monitor_*.clock_lost", "u_rx_engine*.u_block_lock.block_lock"]
reason = "alarm and status levels that last for frames or many cycles, read as levels in core_clk and hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_xfer_*.request", "u_xfer_*.acknowledge"]
reason = "request and acknowledge levels of the configuration and counter transfers"

[[crossing]]
scheme = "qualified"
from = ["u_xfer_*.hold"]
to = ["u_xfer_*.dst_value", "u_xfer_*.dst_delta"]
reason = "configuration word or counter delta held still from the request until the acknowledge returns, and taken on the synchronized request"

# HAND-OFF VIEWS
# make views writes them into build/views; the abstract and the timing models are committed.
[[rebuilt]]
committed = "views/ondangwa_wis.lef"
built = "build/views/ondangwa_wis.lef"

[[rebuilt]]
committed = "views/ondangwa_wis_*.lib"
built = "build/views/ondangwa_wis_*.lib"
