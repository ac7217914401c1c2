// Four-phase request and acknowledge crossing for a held data word.
module srch_handshake #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_clear,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_clear,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  // SOURCE SIDE
  logic             request;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             take;
  logic [WIDTH-1:0] hold_data;

  assign take = src_send & !src_busy & !src_clear;
  assign src_busy = request | acknowledge_seen;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      hold_data <= '0;
    end else if (take) begin
      hold_data <= src_data;
    end
  end

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (src_clear) begin
      request <= 1'b0;
    end else if (take) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  srch_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_acknowledge_sync (
    .clk(src_clk),
    .rst_n(src_rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // DESTINATION SIDE
  logic       request_seen;
  logic       capture;
  logic [3:0] confirm;

  srch_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(dst_clk),
    .rst_n(dst_rst_n),
    .d(request),
    .q(request_seen)
  );

  assign capture = request_seen & !acknowledge & !dst_clear;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
    end else if (dst_clear) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // hold_data has been stable since before the request rose, so it is
  // sampled here without a synchronizer of its own.
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_data <= '0;
    end else if (capture) begin
      dst_data <= hold_data;
    end
  end

  // CONFIRMATION
  // The source's reset reaches dst_clear up to three cycles after it may
  // have corrupted a capture, so the word is released only after three
  // clear-free cycles.
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      confirm <= '0;
    end else if (dst_clear) begin
      confirm <= '0;
    end else begin
      confirm <= {confirm[2:0], capture};
    end
  end

  assign dst_valid = confirm[3];

endmodule
