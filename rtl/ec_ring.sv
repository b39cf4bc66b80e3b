// Configuration ring on ring_clk and the ring side of the crossing.
// Bytes shift through a chain of LANES + 2 registers. An update registers the
// chain as it stands after its edge and sets a pending flag, and that copy
// moves into the committed registers once no handshake is running, to be
// offered to the core with a four-phase request. The committed registers
// change only at that move, so they are stable while the core samples them.
module ec_ring #(
  parameter int LANES = 4
) (
  input  logic                     ring_clk,
  input  logic                     rst_n,
  input  logic [7:0]               ring_in,
  input  logic                     ring_shift,
  input  logic                     ring_update,
  output logic [7:0]               ring_out,
  input  logic                     cfg_ack,
  input  logic                     cfg_wanted,
  output logic                     cfg_req,
  output logic [8*(LANES+2)-1:0]   committed
);

  localparam int STAGES = LANES + 2;

  typedef enum logic [1:0] {
    IDLE,
    RAISE,
    REQUEST,
    RELEASE
  } state_t;

  state_t                state;
  logic [8*STAGES-1:0]   chain;
  logic [8*STAGES-1:0]   chain_next;
  logic [8*STAGES-1:0]   updated;
  logic                  pending;
  logic                  committed_valid;
  logic                  ack_sync;
  logic                  wanted_sync;
  logic                  start;
  logic                  copy;

  // Core controls
  sync_2ff u_ack_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (cfg_ack),
    .q     (ack_sync)
  );

  sync_2ff u_wanted_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (cfg_wanted),
    .q     (wanted_sync)
  );

  // Shift chain
  assign chain_next = ring_shift ? {chain[8*STAGES-9:0], ring_in} : chain;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      chain <= '0;
    end else begin
      chain <= chain_next;
    end
  end

  // The chain at its update, held until the handshake can take it. A later
  // update replaces it, so the last one committed is the one applied, and
  // the chain is free to shift again at once.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      updated <= '0;
    end else if (ring_update) begin
      updated <= chain_next;
    end
  end

  assign ring_out = chain[8*STAGES-1 -: 8];

  // A new handshake starts only once the acknowledge of the last one has been
  // seen low, so a late acknowledge can never answer a fresh request.
  assign start = (state == IDLE) && !ack_sync && (pending || (wanted_sync && committed_valid));
  assign copy  = start && pending && rst_n;

  // Committed registers, deliberately outside the ring reset
  always_ff @(posedge ring_clk) begin
    if (copy) begin
      committed <= updated;
    end
  end

  // Handshake
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      pending         <= 1'b0;
      committed_valid <= 1'b0;
      cfg_req         <= 1'b0;
    end else begin
      pending <= ring_update || (pending && !copy);
      if (copy) begin
        committed_valid <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= RAISE;
          end
        end
        RAISE: begin
          cfg_req <= 1'b1;
          state   <= REQUEST;
        end
        REQUEST: begin
          if (ack_sync) begin
            cfg_req <= 1'b0;
            state   <= RELEASE;
          end
        end
        default: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
