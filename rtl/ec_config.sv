// Core side of the ring crossing and the applied configuration.
// A synchronized request qualifies the committed bus from the ring, which is
// captured whole and then acknowledged. From reset until the first capture the
// core asks for the committed configuration with a wanted level. Lane enables
// rise at once, but fall only when the lane is idle and nothing is pending
// for it, so a disable never cuts work in flight.
module ec_config #(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     cfg_req,
  input  logic [8*(LANES+2)-1:0]   committed,
  output logic                     cfg_ack,
  output logic                     cfg_wanted,
  input  logic [LANES-1:0]         lane_idle,
  input  logic [LANES-1:0]         lane_hold,
  input  logic [LANES-1:0]         lane_taking,
  output logic [7:0]               cfg_mode,
  output logic [8*LANES-1:0]       cfg_tile_setup,
  output logic [LANES-1:0]         cfg_enable,
  output logic [LANES-1:0]         clock_hold
);

  logic                req_sync;
  logic [5:0]          settle_count;
  logic                settled;
  logic [LANES-1:0]    enable_target;
  logic [LANES-1:0]    enable_delay [2];

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (req_sync)
  );

  // After a core reset the request is ignored for 63 cycles. A ring reset
  // asserted together with the core reset needs that long to clear a request
  // that the ring may show from its power-up state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 6'd1;
    end
  end

  assign settled = (settle_count == 6'd63);

  // Capture and acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack        <= 1'b0;
      cfg_wanted     <= 1'b1;
      cfg_mode       <= 8'h00;
      enable_target  <= '1;
      cfg_tile_setup <= '0;
    end else if (req_sync && !cfg_ack && settled) begin
      cfg_ack        <= 1'b1;
      cfg_wanted     <= 1'b0;
      cfg_mode       <= committed[7:0];
      enable_target  <= committed[8 +: LANES];
      cfg_tile_setup <= committed[16 +: 8*LANES];
    end else if (!req_sync && cfg_ack) begin
      cfg_ack <= 1'b0;
    end
  end

  // Lane enable sequencing
  // A lane is only switched off in a cycle where it takes no request, because
  // a request taken in that cycle would otherwise sit in a stopped lane.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= '1;
    end else begin
      for (int n = 0; n < LANES; n++) begin
        if (enable_target[n]) begin
          cfg_enable[n] <= 1'b1;
        end else if (lane_idle[n] && !lane_hold[n] && !lane_taking[n]) begin
          cfg_enable[n] <= 1'b0;
        end
      end
    end
  end

  // The clock stays on for two cycles after an enable falls, so the lane
  // registers the disable and drops its ready outputs before it stops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_delay[0] <= '1;
      enable_delay[1] <= '1;
    end else begin
      enable_delay[0] <= cfg_enable;
      enable_delay[1] <= enable_delay[0];
    end
  end

  assign clock_hold = cfg_enable | enable_delay[0] | enable_delay[1];

endmodule
