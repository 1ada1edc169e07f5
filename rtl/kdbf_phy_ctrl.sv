module kdbf_phy_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        phy_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] phy_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        lock,
  input  logic [3:0]  wptr_sync_zero,

  output logic        cfg_link_rst,
  output logic [3:0]  cfg_lane_en,
  output logic [3:0]  cfg_polarity,
  output logic [15:0] cfg_eq,

  output logic        rd_rst,
  output logic        wclk_reset_request,
  output logic        lock_sync,
  output logic        link_in_reset
);

  typedef enum logic [1:0] {
    RUNNING,
    ENTERING,
    HOLDING,
    WAITING
  } link_state_t;

  // up to three word-clock edges of the release synchronizer (60 ns) and then four core cycles
  localparam logic [3:0] RELEASE_WAIT = 4'd15;

  link_state_t state;
  logic        request;
  logic [3:0]  wait_count;
  logic        zero_seen;
  logic        all_zero;

  // setting registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_link_rst <= 1'b0;
      cfg_lane_en <= 4'hf;
      cfg_polarity <= 4'h0;
      cfg_eq <= 16'h0000;
    end else if (phy_we) begin
      cfg_link_rst <= phy_data[31];
      cfg_lane_en <= phy_data[27:24];
      cfg_polarity <= phy_data[23:20];
      cfg_eq <= phy_data[15:0];
    end
  end

  kdbf_sync #(
    .WIDTH(1)
  ) u_lock_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (lock),
    .q    (lock_sync)
  );

  // link reset sequence, read side first in and last out
  assign request = cfg_link_rst | !lock_sync;
  assign all_zero = &wptr_sync_zero;

  // the write pointers are checked while the word-clock side is still held, because once it runs the lanes
  // may fill while the read side waits and the pointers would never read zero again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HOLDING;
      rd_rst <= 1'b1;
      wclk_reset_request <= 1'b1;
      wait_count <= 4'd0;
      zero_seen <= 1'b0;
    end else begin
      case (state)
        RUNNING: begin
          if (request) begin
            state <= ENTERING;
            rd_rst <= 1'b1;
          end
        end
        ENTERING: begin
          state <= HOLDING;
          wclk_reset_request <= 1'b1;
          zero_seen <= 1'b0;
        end
        HOLDING: begin
          zero_seen <= all_zero;
          if (!request & all_zero & zero_seen) begin
            state <= WAITING;
            wclk_reset_request <= 1'b0;
            wait_count <= 4'd0;
          end
        end
        default: begin
          if (request) begin
            state <= HOLDING;
            wclk_reset_request <= 1'b1;
            zero_seen <= 1'b0;
          end else if (wait_count == RELEASE_WAIT) begin
            state <= RUNNING;
            rd_rst <= 1'b0;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end
      endcase
    end
  end

  assign link_in_reset = rd_rst;

  // the write side is never in reset while the read side runs
  assert property (@(posedge clk) disable iff (!rst_n) rd_rst | !wclk_reset_request);

endmodule
