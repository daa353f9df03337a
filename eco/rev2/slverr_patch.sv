// Release 1.2 change in spare cells

module slverr_patch (
  input  logic       rst,

  // write side
  input  logic       do_write,
  input  logic [3:0] write_index,
  input  logic       write_zero_9_8,
  input  logic       write_zero_7_4,
  input  logic       write_error,
  output logic       write_error_next,

  // read side
  input  logic       ar_take,
  input  logic [3:0] read_index,
  input  logic       read_zero_9_8,
  input  logic       read_zero_7_4,
  input  logic       read_id,
  input  logic       read_error,
  input  logic       rdata0_next,
  input  logic       rdata1_next,
  output logic       read_error_next,
  output logic       rdata0_fixed,
  output logic       rdata1_fixed
);

  logic write_unmapped;
  logic read_unmapped;
  logic id_taken;

  // Decode word addresses past CONFIG (index 12)
  assign write_unmapped = ~(write_zero_9_8 & write_zero_7_4) | (write_index[3] & write_index[2] & (write_index[1] | write_index[0]));
  assign read_unmapped = ~(read_zero_9_8 & read_zero_7_4) | (read_index[3] & read_index[2] & (read_index[1] | read_index[0]));

  // Load the response bits with their transfer, cleared by the synchronous reset
  assign write_error_next = ~rst & (do_write ? write_unmapped : write_error);
  assign read_error_next = ~rst & (ar_take ? read_unmapped : read_error);

  // Turn ID bits 1:0 from 01 to 10 in the read data register's load
  assign id_taken = ar_take & read_id;
  assign rdata0_fixed = rdata0_next & ~id_taken;
  assign rdata1_fixed = rdata1_next | id_taken;

endmodule
