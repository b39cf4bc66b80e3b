// Pyrrhotite-EC entropy codec block: lanes, context engine and configuration ring.
// Each lane runs on its own gated copy of clk. The gate stays open while the
// lane is enabled, while the core is in reset, while the lane is busy and while
// the engine holds work with it, so a reset always reaches every lane and a
// disable never stops work in flight. The ring runs on ring_clk and reaches
// the core only through the handshake in ec_ring and ec_config.
module pyrrhotite_ec #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 scan_en,
  input  logic [9:0]           scan_in,
  output logic [9:0]           scan_out,

  input  logic [LANES-1:0]     req_valid,
  output logic [LANES-1:0]     req_ready,
  input  logic [3*LANES-1:0]   req_mode,
  input  logic [13*LANES-1:0]  req_addr,
  input  logic [4*LANES-1:0]   req_size,
  input  logic [5*LANES-1:0]   req_symbol,
  output logic [LANES-1:0]     rsp_valid,
  input  logic [LANES-1:0]     rsp_ready,
  output logic [5*LANES-1:0]   rsp_symbol,

  input  logic [LANES-1:0]     bs_in_valid,
  output logic [LANES-1:0]     bs_in_ready,
  input  logic [64*LANES-1:0]  bs_in_data,
  input  logic [LANES-1:0]     bs_in_last,
  input  logic [3*LANES-1:0]   bs_in_bytes,
  output logic [LANES-1:0]     bs_out_valid,
  input  logic [LANES-1:0]     bs_out_ready,
  output logic [64*LANES-1:0]  bs_out_data,
  output logic [LANES-1:0]     bs_out_last,
  output logic [3*LANES-1:0]   bs_out_bytes,

  input  logic                 ctx_in_valid,
  output logic                 ctx_in_ready,
  input  logic [127:0]         ctx_in_data,
  output logic                 ctx_out_valid,
  input  logic                 ctx_out_ready,
  output logic [127:0]         ctx_out_data,
  output logic                 ctx_out_last,

  input  logic [7:0]           ring_in,
  input  logic                 ring_shift,
  input  logic                 ring_update,
  output logic [7:0]           ring_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Resets
  // Every lane gets its own copy of the last core reset stage, because a
  // lane's reset also qualifies its ready outputs at the port.
  logic             core_rst_n;
  logic [LANES-1:0] lane_rst_n;
  logic             ring_core_rst_n;

  ec_reset_pipeline #(
    .COPIES (LANES + 1)
  ) u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .pipe_rst_n ({lane_rst_n, core_rst_n})
  );

  ec_reset_pipeline u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .pipe_rst_n (ring_core_rst_n)
  );

  // Configuration ring and crossing
  logic                     cfg_req;
  logic                     cfg_ack;
  logic                     cfg_wanted;
  logic [8*(LANES+2)-1:0]   committed;
  logic [7:0]               cfg_mode;
  logic [8*LANES-1:0]       cfg_tile_setup;
  logic [LANES-1:0]         cfg_enable;
  logic [LANES-1:0]         clock_hold;

  ec_ring #(
    .LANES (LANES)
  ) u_ring (
    .ring_clk    (ring_clk),
    .rst_n       (ring_core_rst_n),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_out),
    .cfg_ack     (cfg_ack),
    .cfg_wanted  (cfg_wanted),
    .cfg_req     (cfg_req),
    .committed   (committed)
  );

  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] lane_idle;
  logic [LANES-1:0] lane_hold;

  ec_config #(
    .LANES (LANES)
  ) u_config (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_req        (cfg_req),
    .committed      (committed),
    .cfg_ack        (cfg_ack),
    .cfg_wanted     (cfg_wanted),
    .lane_idle      (lane_idle),
    .lane_hold      (lane_hold),
    .lane_taking    (req_valid & req_ready),
    .cfg_mode       (cfg_mode),
    .cfg_tile_setup (cfg_tile_setup),
    .cfg_enable     (cfg_enable),
    .clock_hold     (clock_hold)
  );

  // Engine
  logic [LANES-1:0]         ts_valid;
  logic [LANES-1:0]         ts_first;
  logic [LANES-1:0]         ts_update;
  logic [LANES*LANES-1:0]   ts_mask;
  logic [LANES-1:0]         ts_vp9;
  logic [LANES-1:0]         ts_ready;
  logic [LANES-1:0]         ts_first_taken;
  logic                     bc_valid;
  logic [8:0]               bc_row;
  logic [255:0]             bc_data;
  logic [LANES-1:0]         bc_take;
  logic [LANES-1:0]         load_done;
  logic [LANES-1:0]         te_valid;
  logic [LANES-1:0]         te_last;
  logic [LANES-1:0]         te_update;
  logic [LANES-1:0]         te_ready;
  logic [LANES-1:0]         rd_valid;
  logic                     rd_count;
  logic [8:0]               rd_addr;
  logic [LANES-1:0]         ret_valid;
  logic [128*LANES-1:0]     ret_data;

  ec_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cfg_mode      (cfg_mode),
    .ctx_in_valid  (ctx_in_valid),
    .ctx_in_ready  (ctx_in_ready),
    .ctx_in_data   (ctx_in_data),
    .ctx_out_valid (ctx_out_valid),
    .ctx_out_ready (ctx_out_ready),
    .ctx_out_data  (ctx_out_data),
    .ctx_out_last  (ctx_out_last),
    .ts_valid      (ts_valid),
    .ts_first      (ts_first),
    .ts_update     (ts_update),
    .ts_mask       (ts_mask),
    .ts_vp9        (ts_vp9),
    .ts_ready      (ts_ready),
    .ts_first_taken (ts_first_taken),
    .bc_valid      (bc_valid),
    .bc_row        (bc_row),
    .bc_data       (bc_data),
    .bc_take       (bc_take),
    .load_done     (load_done),
    .te_valid      (te_valid),
    .te_last       (te_last),
    .te_update     (te_update),
    .te_ready      (te_ready),
    .rd_valid      (rd_valid),
    .rd_count      (rd_count),
    .rd_addr       (rd_addr),
    .ret_valid     (ret_valid),
    .ret_data      (ret_data),
    .lane_hold     (lane_hold)
  );

  // Lanes
  for (genvar n = 0; n < LANES; n++) begin : gen_lane
    logic lane_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (clock_hold[n] | !lane_rst_n[n] | lane_busy[n] | lane_hold[n]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    ec_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk            (lane_clk),
      .rst_n          (lane_rst_n[n]),
      .scan_en        (scan_en),
      .cfg_enable     (cfg_enable[n]),
      .cfg_mode       (cfg_mode),
      .cfg_tile_setup (cfg_tile_setup[8*n +: 8]),
      .req_valid      (req_valid[n]),
      .req_ready      (req_ready[n]),
      .req_mode       (req_mode[3*n +: 3]),
      .req_addr       (req_addr[13*n +: 13]),
      .req_size       (req_size[4*n +: 4]),
      .req_symbol     (req_symbol[5*n +: 5]),
      .rsp_valid      (rsp_valid[n]),
      .rsp_ready      (rsp_ready[n]),
      .rsp_symbol     (rsp_symbol[5*n +: 5]),
      .bs_in_valid    (bs_in_valid[n]),
      .bs_in_ready    (bs_in_ready[n]),
      .bs_in_data     (bs_in_data[64*n +: 64]),
      .bs_in_last     (bs_in_last[n]),
      .bs_in_bytes    (bs_in_bytes[3*n +: 3]),
      .bs_out_valid   (bs_out_valid[n]),
      .bs_out_ready   (bs_out_ready[n]),
      .bs_out_data    (bs_out_data[64*n +: 64]),
      .bs_out_last    (bs_out_last[n]),
      .bs_out_bytes   (bs_out_bytes[3*n +: 3]),
      .ts_valid       (ts_valid[n]),
      .ts_first       (ts_first[n]),
      .ts_update      (ts_update[n]),
      .ts_mask        (ts_mask[LANES*n +: LANES]),
      .ts_vp9         (ts_vp9[n]),
      .ts_ready       (ts_ready[n]),
      .ts_first_taken (ts_first_taken[n]),
      .bc_valid       (bc_valid),
      .bc_row         (bc_row),
      .bc_data        (bc_data),
      .bc_take        (bc_take[n]),
      .load_done      (load_done[n]),
      .te_valid       (te_valid[n]),
      .te_last        (te_last[n]),
      .te_update      (te_update[n]),
      .te_ready       (te_ready[n]),
      .rd_valid       (rd_valid[n]),
      .rd_count       (rd_count),
      .rd_addr        (rd_addr),
      .ret_valid      (ret_valid[n]),
      .ret_data       (ret_data[128*n +: 128]),
      .lane_busy      (lane_busy[n]),
      .lane_idle      (lane_idle[n])
    );
  end

endmodule
