module lane_capture (
  input  logic        lane_clock,
  input  logic        lane_reset,
  input  logic [55:0] lane_data,
  input  logic        lane_valid,
  input  logic        core_clock,
  input  logic        core_reset,
  input  logic        scan_enable,
  input  logic        read_idle,
  input  logic        read_enable,
  output logic        running,
  output logic [3:0]  occupancy,
  output logic [55:0] head_data,
  output logic        head_start
);

  // pin registers
  logic [55:0] captured_data;
  logic        captured_valid;

  always_ff @(posedge lane_clock) begin
    captured_data <= lane_data;
    captured_valid <= lane_valid;
  end

  // lane running flag
  // cleared asynchronously, so a lane whose clock has not started never looks
  // running to the core while its synchronous state is still unknown
  logic lane_running;

  always_ff @(posedge lane_clock or posedge lane_reset) begin
    if (lane_reset)
      lane_running <= 1'b0;
    else
      lane_running <= 1'b1;
  end

  // start gap
  logic [3:0] low_count;
  logic       gap_seen;
  logic       armed;
  logic       write_enable;

  assign gap_seen = low_count[3];
  assign write_enable = captured_valid & (armed | gap_seen);

  always_ff @(posedge lane_clock) begin
    if (lane_reset) begin
      low_count <= '0;
      armed <= 1'b0;
    end else begin
      if (captured_valid)
        low_count <= '0;
      else if (!gap_seen)
        low_count <= low_count + 4'd1;
      if (gap_seen)
        armed <= 1'b1;
    end
  end

  // write pointer
  logic [3:0] write_pointer;
  logic [3:0] write_next;
  logic [3:0] write_gray;

  assign write_next = write_pointer + 4'd1;

  always_ff @(posedge lane_clock) begin
    if (lane_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // entry storage
  logic [56:0] entries [8];

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        entry_clock;
    logic [56:0] entry;

    clock_gate u_gate (
      .clock      (lane_clock),
      .enable     (write_enable && write_pointer[2:0] == 3'(i)),
      .scan_enable(scan_enable),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock)
      entry <= {gap_seen, captured_data};

    assign entries[i] = entry;
  end

  // crossings to the core
  // not reset with the core, which flushes to the live write pointer during
  // its own reset
  logic [3:0] write_gray_core;
  logic       running_core;

  synchronizer #(.WIDTH(4)) u_write_sync (
    .clock   (core_clock),
    .reset   (1'b0),
    .data_in (write_gray),
    .data_out(write_gray_core)
  );

  synchronizer #(.WIDTH(1)) u_running_sync (
    .clock   (core_clock),
    .reset   (1'b0),
    .data_in (lane_running),
    .data_out(running_core)
  );

  // read side
  logic [3:0] write_pointer_core;
  logic [3:0] read_pointer;
  logic [3:0] write_binary;

  assign write_binary[3] = write_gray_core[3];
  assign write_binary[2] = write_binary[3] ^ write_gray_core[2];
  assign write_binary[1] = write_binary[2] ^ write_gray_core[1];
  assign write_binary[0] = write_binary[1] ^ write_gray_core[0];

  always_ff @(posedge core_clock)
    write_pointer_core <= write_binary;

  always_ff @(posedge core_clock) begin
    if (core_reset)
      read_pointer <= running_core ? write_pointer_core : 4'd0;
    else if (read_idle || !running_core)
      read_pointer <= '0;
    else if (read_enable)
      read_pointer <= read_pointer + 4'd1;
  end

  assign running = running_core;
  assign occupancy = (running_core && !read_idle) ? write_pointer_core - read_pointer : 4'd0;
  assign {head_start, head_data} = entries[read_pointer[2:0]];

endmodule
