module spf_bridge (
  input  logic        test_mode,

  // pclk half
  input  logic        pclk,
  // verilator lint_off SYNCASYNCNET
  input  logic        presetn,
  // verilator lint_on SYNCASYNCNET
  input  logic        request,
  input  logic [15:0] address,
  input  logic [31:0] write_data,
  input  logic        write,
  output logic        ready,
  output logic        busy,
  output logic [31:0] response_data,
  output logic        response_error,

  // clk half
  input  logic        clk,
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        clocked_rst_n,
  output logic        reg_request,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  output logic        reg_write,
  input  logic        reg_done,
  input  logic [31:0] reg_read_data,
  input  logic        reg_error
);

  // half resets
  // either domain's reset clears both halves. the other domain's reset comes
  // through a synchronizer, so it asserts and releases at an edge of this one.
  // the clk half takes its own domain's reset in the form that asserts at a
  // clk edge, since its request drives the table port.
  logic clk_running;
  logic pclk_running;
  logic pclk_half_rst_n;
  logic clk_half_rst_n;

  spf_sync #(.WIDTH(1)) u_clk_running_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (rst_n),
    .q     (clk_running)
  );

  spf_sync #(.WIDTH(1)) u_pclk_running_sync (
    .clk   (clk),
    .rst_n (clocked_rst_n),
    .d     (presetn),
    .q     (pclk_running)
  );

  assign pclk_half_rst_n = test_mode ? presetn : clk_running;
  assign clk_half_rst_n = test_mode ? rst_n : pclk_running;

  assign ready = pclk_half_rst_n;

  // request side
  logic        request_toggle;
  logic        ack_seen;
  logic [15:0] held_address;
  logic [31:0] held_write_data;
  logic        held_write;

  always_ff @(posedge pclk or negedge pclk_half_rst_n) begin
    if (!pclk_half_rst_n) begin
      request_toggle <= 1'b0;
    end else if (request) begin
      request_toggle <= !request_toggle;
    end
  end

  // held without reset, so a reset never changes them under a pending request
  always_ff @(posedge pclk) begin
    if (request) begin
      held_address <= address;
      held_write_data <= write_data;
      held_write <= write;
    end
  end

  logic ack_toggle;

  spf_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (pclk),
    .rst_n (pclk_half_rst_n),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  assign busy = request_toggle ^ ack_seen;

  // answer side
  logic request_seen;
  logic taken_toggle;
  logic take;

  spf_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (clk_half_rst_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  assign take = request_seen ^ taken_toggle;

  // reg_request is a register so that a reset arriving with the request clears it
  always_ff @(posedge clk or negedge clk_half_rst_n) begin
    if (!clk_half_rst_n) begin
      taken_toggle <= 1'b0;
      ack_toggle <= 1'b0;
      reg_request <= 1'b0;
    end else begin
      reg_request <= take;
      if (take) begin
        taken_toggle <= request_seen;
      end
      if (reg_done) begin
        ack_toggle <= taken_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      reg_address <= held_address;
      reg_write_data <= held_write_data;
      reg_write <= held_write;
    end
    if (reg_done) begin
      response_data <= reg_read_data;
      response_error <= reg_error;
    end
  end

endmodule
