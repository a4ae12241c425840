// Added logic of the AHB ERROR ECO, mapped to cells and copied into release 1.2's database.
module ahb_patch (
  input  wire        transfer,
  input  wire        write,
  input  wire        rst,
  input  wire [11:2] address,
  input  wire        ready_flop_n,  // QN of the new flops
  input  wire        resp_flop_n,
  input  wire        data0_old,     // D of ahb_hrdata[0] and [1] before the ECO
  input  wire        data1_old,
  output wire        ready,
  output wire        resp,
  output wire        ready_next,
  output wire        resp_next,
  output wire        data0_next,
  output wire        data1_next
);

  // DEFINED ADDRESSES
  wire [3:0] block = address[11:8];
  wire [5:0] word = address[7:2];
  wire defined = block == 4'd0 ? word[5:1] == 5'd0 :
                 block == 4'd1 || block == 4'd2 ? word <= 6'd2 || (word >= 6'd4 && word <= 6'd22) :
                 1'b0;

  // RESPONSE FLOPS
  wire error_start = transfer & ~defined;

  assign ready = ~ready_flop_n;
  assign resp = ~resp_flop_n;
  assign ready_next = rst | ~error_start;
  assign resp_next = ~rst & (error_start | (resp & ~ready));

  // ID REVISION 2
  // The old read data holds revision 1 (bit 0 set, bit 1 clear) at the ID address. The old data bits
  // arrive late through the read multiplexer, so each meets one gate, placed by hand, since the mapper
  // takes every input as arriving at once.
  wire id_read = transfer & ~write & ~rst & address == 10'd0;

  AND2x2_ASAP7_75t_R data0_gate (.A(data0_old), .B(~id_read), .Y(data0_next));
  OR2x2_ASAP7_75t_R data1_gate (.A(data1_old), .B(id_read), .Y(data1_next));

endmodule
