module accumulator_ram (
  input  logic        clock,
  input  logic        reset,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] write_word
);

  // Every macro pin is driven by or captured in a flop of this wrapper, so
  // that they are placed beside the macro. The macro's read data arrives late
  // in the cycle and it needs hold time at its inputs.
  logic        read_enable_q;
  logic [5:0]  read_address_q;
  logic        write_enable_q;
  logic [5:0]  write_address_q;
  logic [63:0] macro_data;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      read_enable_q <= read_enable;
      write_enable_q <= write_enable;
    end
  end

  always_ff @(posedge clock) begin
    read_address_q <= read_address;
    write_address_q <= write_address;
    write_word <= write_data;
    read_data <= macro_data;
  end

  // both slots of a word are written together
  fakeregfile_64x64 u_macro (
    .rclk      (clock),
    .ren_in    (read_enable_q),
    .raddr_in  (read_address_q),
    .rdata_out (macro_data),
    .wclk      (clock),
    .wen_in    (write_enable_q),
    .waddr_in  (write_address_q),
    .wdata_in  (write_word),
    .wmask_in  ({64{1'b1}})
  );

endmodule
