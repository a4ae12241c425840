[[mutant]]
name = "id_bit0"
line = 25
old = "32'h4F57_0002"
new = "32'h4F57_0003"
what = "ID bit 0 inverted"

[[mutant]]
name = "id_bit1"
line = 25
old = "32'h4F57_0002"
new = "32'h4F57_0000"
what = "ID bit 1 inverted"

[[mutant]]
name = "id_previous"
line = 25
old = "32'h4F57_0002"
new = "32'h4F57_0001"
what = "ID bits 0 and 1 inverted, the release 1.2 value"

[[mutant]]
name = "block_bit8_inverted"
line = 54
old = "case (ahb_haddr[11:8])"
new = "case ({ahb_haddr[11:9], ~ahb_haddr[8]})"
what = "address bit 8 inverted in the block decode"

[[mutant]]
name = "block_bit9_inverted"
line = 54
old = "case (ahb_haddr[11:8])"
new = "case ({ahb_haddr[11:10], ~ahb_haddr[9], ahb_haddr[8]})"
what = "address bit 9 inverted in the block decode"

[[mutant]]
name = "block_bit10_stuck0"
line = 54
old = "case (ahb_haddr[11:8])"
new = "case ({ahb_haddr[11], 1'b0, ahb_haddr[9:8]})"
what = "address bit 10 stuck at 0 in the block decode"

[[mutant]]
name = "block_bit11_stuck0"
line = 54
old = "case (ahb_haddr[11:8])"
new = "case ({1'b0, ahb_haddr[10:8]})"
what = "address bit 11 stuck at 0 in the block decode"

[[mutant]]
name = "block0_item"
line = 55
old = "4'd0:"
new = "4'd1:"
what = "block 0 case item, bit 0 inverted"

[[mutant]]
name = "block0_compare"
line = 55
old = "ahb_haddr[7:3] == 5'd0"
new = "ahb_haddr[7:3] != 5'd0"
what = "block 0 compare inverted"

[[mutant]]
name = "block0_constant"
line = 55
old = "5'd0"
new = "5'd1"
what = "block 0 offset constant, bit 0 inverted"

[[mutant]]
name = "block0_bit3_stuck0"
line = 55
old = "ahb_haddr[7:3] == 5'd0"
new = "ahb_haddr[7:4] == 4'd0"
what = "address bit 3 stuck at 0 in the block 0 compare"

[[mutant]]
name = "port1_item"
line = 56
old = "4'd1, 4'd2:"
new = "4'd1, 4'd3:"
what = "port 1 block case item, bit 0 inverted"

[[mutant]]
name = "port0_item"
line = 56
old = "4'd1, 4'd2:"
new = "4'd0, 4'd2:"
what = "port 0 block case item, bit 0 inverted"

[[mutant]]
name = "enable_compare"
line = 56
old = "<= ENABLE_WORD"
new = "< ENABLE_WORD"
what = "upper bound of ALARM to ALARM_ENABLE, <= made <"

[[mutant]]
name = "enable_constant"
line = 56
old = "<= ENABLE_WORD"
new = "<= 6'h03"
what = "ALARM_ENABLE word constant, bit 0 inverted"

[[mutant]]
name = "ranges_or"
line = 57
old = "||"
new = "&&"
what = "OR of the two defined ranges made AND"

[[mutant]]
name = "start_fill_compare"
line = 57
old = ">= START_FILL_WORD"
new = "> START_FILL_WORD"
what = "lower bound of RX_START_FILL onwards, >= made >"

[[mutant]]
name = "start_fill_constant"
line = 57
old = ">= START_FILL_WORD"
new = ">= 6'h05"
what = "RX_START_FILL word constant, bit 0 inverted"

[[mutant]]
name = "range_and"
line = 58
old = "&&"
new = "||"
what = "AND of the two bounds made OR"

[[mutant]]
name = "last_counter_compare"
line = 58
old = "< FIRST_COUNT_WORD + 6'(COUNTERS)"
new = "<= FIRST_COUNT_WORD + 6'(COUNTERS)"
what = "upper bound after TX_IDLES_INSERTED, < made <="

[[mutant]]
name = "last_counter_constant"
line = 58
old = "FIRST_COUNT_WORD + 6'(COUNTERS)"
new = "6'h16"
what = "upper bound constant 0x17, bit 0 inverted"

[[mutant]]
name = "other_blocks_defined"
line = 59
old = "defined = 1'b0"
new = "defined = 1'b1"
what = "decode of 0x300 to 0xFFC stuck at defined"

[[mutant]]
name = "error_defined_inverted"
line = 63
old = "transfer & ~defined"
new = "transfer & defined"
what = "ERROR on defined words instead of undefined"

[[mutant]]
name = "error_transfer_stuck1"
line = 63
old = "transfer & ~defined"
new = "~defined"
what = "ERROR start without a transfer"

[[mutant]]
name = "error_all_transfers"
line = 63
old = "transfer & ~defined"
new = "transfer"
what = "ERROR start on every transfer"

[[mutant]]
name = "error_stuck0"
line = 63
old = "transfer & ~defined"
new = "1'b0"
what = "ERROR start stuck at 0"

[[mutant]]
name = "error_without_hready"
line = 63
old = "transfer & ~defined"
new = "ahb_hsel & ahb_htrans[1] & ~defined"
what = "ERROR start with ahb_hready stuck at 1"

[[mutant]]
name = "error_without_hsel"
line = 63
old = "transfer & ~defined"
new = "ahb_hready & ahb_htrans[1] & ~defined"
what = "ERROR start with ahb_hsel stuck at 1"

[[mutant]]
name = "error_without_htrans"
line = 63
old = "transfer & ~defined"
new = "ahb_hsel & ahb_hready & ~defined"
what = "ERROR start with ahb_htrans[1] stuck at 1"

[[mutant]]
name = "lost_reset_both"
line = 67
old = "if (rst)"
new = "if (1'b0)"
what = "reset of both response flops lost"

[[mutant]]
name = "reset_hreadyout_0"
line = 68
old = "ahb_hreadyout <= 1'b1;"
new = "ahb_hreadyout <= 1'b0;"
what = "reset value of ahb_hreadyout inverted"

[[mutant]]
name = "lost_reset_hreadyout"
line = 68
old = "ahb_hreadyout <= 1'b1;"
new = ""
what = "reset of ahb_hreadyout lost"

[[mutant]]
name = "reset_hresp_1"
line = 69
old = "ahb_hresp <= 1'b0;"
new = "ahb_hresp <= 1'b1;"
what = "reset value of ahb_hresp inverted"

[[mutant]]
name = "lost_reset_hresp"
line = 69
old = "ahb_hresp <= 1'b0;"
new = ""
what = "reset of ahb_hresp lost"

[[mutant]]
name = "hreadyout_inverted"
line = 71
old = "<= ~error_start"
new = "<= error_start"
what = "next ahb_hreadyout inverted"

[[mutant]]
name = "hreadyout_stuck1"
line = 71
old = "<= ~error_start"
new = "<= 1'b1"
what = "next ahb_hreadyout stuck at 1"

[[mutant]]
name = "hreadyout_stuck0"
line = 71
old = "<= ~error_start"
new = "<= 1'b0"
what = "next ahb_hreadyout stuck at 0"

[[mutant]]
name = "hreadyout_held"
line = 71
old = "<= ~error_start"
new = "<= ahb_hreadyout"
what = "ahb_hreadyout register never loads"

[[mutant]]
name = "hresp_or"
line = 72
old = "error_start | ("
new = "error_start & ("
what = "OR of the next ahb_hresp made AND"

[[mutant]]
name = "hresp_second_cycle_lost"
line = 72
old = "error_start | (ahb_hresp & ~ahb_hreadyout)"
new = "error_start"
what = "second-cycle term of the next ahb_hresp stuck at 0"

[[mutant]]
name = "hresp_start_lost"
line = 72
old = "error_start | (ahb_hresp & ~ahb_hreadyout)"
new = "(ahb_hresp & ~ahb_hreadyout)"
what = "ERROR start in the next ahb_hresp stuck at 0"

[[mutant]]
name = "hresp_hold_or"
line = 72
old = "ahb_hresp & ~ahb_hreadyout"
new = "ahb_hresp | ~ahb_hreadyout"
what = "AND of the second-cycle term made OR"

[[mutant]]
name = "hresp_hreadyout_inverted"
line = 72
old = "~ahb_hreadyout"
new = "ahb_hreadyout"
what = "ahb_hreadyout inverted in the second-cycle term"

[[mutant]]
name = "hresp_hresp_inverted"
line = 72
old = "(ahb_hresp &"
new = "(~ahb_hresp &"
what = "ahb_hresp inverted in the second-cycle term"

[[mutant]]
name = "hresp_hreadyout_stuck1"
line = 72
old = "(ahb_hresp & ~ahb_hreadyout)"
new = "ahb_hresp"
what = "~ahb_hreadyout stuck at 1 in the second-cycle term"

[[mutant]]
name = "hresp_stuck1"
line = 72
old = "error_start | (ahb_hresp & ~ahb_hreadyout)"
new = "1'b1"
what = "next ahb_hresp stuck at 1"

[[mutant]]
name = "hresp_held"
line = 72
old = "error_start | (ahb_hresp & ~ahb_hreadyout)"
new = "ahb_hresp"
what = "ahb_hresp register never loads"

[[mutant]]
name = "transfer_without_hready"
line = 45
old = "ahb_hsel & ahb_hready & ahb_htrans[1]"
new = "ahb_hsel & ahb_htrans[1]"
what = "transfer with ahb_hready stuck at 1 (unchanged line that ERROR now relies on)"

[[mutant]]
name = "read_clear_without_hready"
line = 274
old = "read_now & ("
new = "ahb_hsel & ahb_htrans[1] & ~ahb_hwrite & ("
what = "counter clear in a wait cycle (unchanged line that ERROR now relies on)"
