module control_registers (
  input  logic        clock,
  input  logic        reset,
  output logic        datapath_reset,

  input  logic        ring_reset,
  input  logic        request_toggle,
  input  logic [11:0] request_address,
  input  logic [12:0] request_data,
  input  logic        request_read,
  output logic        acknowledge_toggle,
  output logic        done_toggle,
  output logic [31:0] read_data,
  output logic [7:0]  read_tag,

  output logic        enable,
  output logic        hold,
  output logic [3:0]  step,
  output logic [3:0]  dwell,
  output logic        resync,

  output logic        group_write,
  output logic [1:0]  group_index,
  output logic [9:0]  group_write_lag,
  output logic        group_write_placed,
  output logic        coef_write,
  output logic [2:0]  coef_index,
  output logic [9:0]  coef_write_value,
  input  logic [39:0] group_lag,
  input  logic [3:0]  group_placed,
  input  logic [3:0]  removal_pending,
  input  logic [79:0] coefficients,

  output logic        profile_request,
  output logic [8:0]  profile_index,
  input  logic        profile_done,
  input  logic [31:0] profile_data,
  input  logic [15:0] generation,
  input  logic [31:0] sweep_count,
  input  logic        sweeping,
  input  logic        offered,

  input  logic [3:0]  lanes_running,
  input  logic        started,
  input  logic        history_full,
  input  logic        misaligned,
  input  logic        overflow
);

  // crossings from the ring
  // not reset with the core, so they follow the ring's toggle and reset
  // while the core itself is in reset
  logic request_seen;
  logic ring_reset_seen;

  synchronizer #(.WIDTH(1)) u_request_sync (
    .clock   (clock),
    .reset   (1'b0),
    .data_in (request_toggle),
    .data_out(request_seen)
  );

  synchronizer #(.WIDTH(1)) u_ring_reset_sync (
    .clock   (clock),
    .reset   (1'b0),
    .data_in (ring_reset),
    .data_out(ring_reset_seen)
  );

  logic request_last;
  logic reset_last;
  logic request_edge;

  always_ff @(posedge clock) begin
    request_last <= request_seen;
    reset_last <= reset;
  end

  assign request_edge = (request_seen ^ request_last) & ~ring_reset_seen & ~reset;

  // request capture
  logic        request_valid;
  logic [11:0] address;
  logic [11:0] data;
  logic        placed;
  logic        read;

  always_ff @(posedge clock) begin
    if (reset)
      request_valid <= 1'b0;
    else
      request_valid <= request_edge;
  end

  always_ff @(posedge clock) begin
    if (request_edge) begin
      address <= request_address;
      data <= request_data[11:0];
      placed <= request_data[12];
      read <= request_read;
    end
  end

  // request decode
  logic act;
  logic write_access;
  logic read_access;
  logic group_space;
  logic profile_space;
  logic lag_legal;

  assign act = request_valid & ~ring_reset_seen & ~reset;
  assign write_access = act & ~read;
  assign read_access = act & read;
  assign group_space = address[11:4] == 8'h01;
  assign profile_space = address[11:9] == 3'b001;
  assign lag_legal = data[9:0] >= 10'd8 && data[9:0] <= 10'd518;

  // control register
  always_ff @(posedge clock) begin
    if (reset) begin
      enable <= 1'b1;
      hold <= 1'b0;
      step <= 4'd2;
      dwell <= 4'd6;
    end else if (write_access && address == 12'h000) begin
      enable <= data[0];
      hold <= data[1];
      step <= data[7:4];
      dwell <= data[11:8];
    end
  end

  // commands
  logic       soft_reset;
  logic [4:0] soft_count;

  assign soft_reset = write_access && address == 12'h001 && data[0];

  always_ff @(posedge clock) begin
    if (reset)
      soft_count <= '0;
    else if (soft_reset)
      soft_count <= 5'd16;
    else if (soft_count != 5'd0)
      soft_count <= soft_count - 5'd1;
  end

  always_ff @(posedge clock) begin
    datapath_reset <= reset | soft_reset | (soft_count > 5'd1);
  end

  always_ff @(posedge clock) begin
    if (reset)
      resync <= 1'b0;
    else
      resync <= write_access && address == 12'h001 && data[1];
  end

  // group and coefficient writes
  always_ff @(posedge clock) begin
    if (reset) begin
      group_write <= 1'b0;
      coef_write <= 1'b0;
    end else begin
      group_write <= write_access && group_space && address[1:0] == 2'd0
                     && (!placed || (lag_legal && !removal_pending[address[3:2]]));
      coef_write <= write_access && group_space && (address[1:0] == 2'd1 || address[1:0] == 2'd2);
    end
  end

  assign group_index = address[3:2];
  assign group_write_lag = data[9:0];
  assign group_write_placed = placed;
  assign coef_index = {address[3:2], address[1]};
  assign coef_write_value = data[9:0];

  // register read
  logic [31:0] register_value;
  logic [31:0] status_value;
  logic [9:0]  coefficient;

  assign status_value = {18'd0, sweeping, offered, group_placed, overflow, misaligned, history_full, started, lanes_running};
  assign coefficient = coefficients[10*{address[3:2], address[1]} +: 10];

  always_comb begin
    register_value = '0;
    if (group_space) begin
      case (address[1:0])
        2'd0: register_value = {15'd0, group_placed[address[3:2]], 6'd0, group_lag[10*address[3:2] +: 10]};
        2'd1: register_value = {{22{coefficient[9]}}, coefficient};
        2'd2: register_value = {{22{coefficient[9]}}, coefficient};
        default: register_value = '0;
      endcase
    end else begin
      case (address)
        12'h000: register_value = {20'd0, dwell, step, 2'd0, hold, enable};
        12'h002: register_value = status_value;
        12'h003: register_value = {16'd0, generation};
        12'h004: register_value = sweep_count;
        default: register_value = '0;
      endcase
    end
  end

  // profile read
  // the accumulator bank drops a request in datapath_reset, so a waiting read
  // is issued again afterwards; a read dropped by a ring reset still holds
  // off the next request until its profile_done
  logic profile_waiting;
  logic profile_issued;
  logic profile_outstanding;
  logic profile_issue;
  logic profile_served;

  assign profile_issue = profile_waiting & ~profile_issued & ~profile_outstanding & ~datapath_reset;
  assign profile_served = profile_done & profile_waiting & profile_issued & ~ring_reset_seen & ~reset;

  always_ff @(posedge clock) begin
    if (reset) begin
      profile_waiting <= 1'b0;
      profile_issued <= 1'b0;
      profile_outstanding <= 1'b0;
      profile_request <= 1'b0;
    end else begin
      profile_request <= profile_issue;
      if (read_access && profile_space)
        profile_waiting <= 1'b1;
      else if (profile_served || ring_reset_seen)
        profile_waiting <= 1'b0;
      if (profile_issue)
        profile_issued <= 1'b1;
      else if (profile_served || ring_reset_seen || (datapath_reset && !profile_done))
        profile_issued <= 1'b0;
      if (profile_issue)
        profile_outstanding <= 1'b1;
      else if (profile_done || datapath_reset)
        profile_outstanding <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (read_access && profile_space)
      profile_index <= address[8:0];
  end

  // answers to the ring
  // the toggles are cleared one cycle into a core reset, so the ring never
  // sees their change before the reset
  always_ff @(posedge clock) begin
    if (reset_last && reset)
      acknowledge_toggle <= 1'b0;
    else if (act)
      acknowledge_toggle <= ~acknowledge_toggle;
  end

  always_ff @(posedge clock) begin
    if (reset_last && reset)
      done_toggle <= 1'b0;
    else if ((read_access && !profile_space) || profile_served)
      done_toggle <= ~done_toggle;
  end

  always_ff @(posedge clock) begin
    if (read_access && !profile_space) begin
      read_data <= register_value;
      read_tag <= 8'd0;
    end else if (profile_served) begin
      read_data <= profile_data;
      read_tag <= generation[7:0];
    end
  end

endmodule
