// Interval boundaries of one coding step: the fifteen range products

module ec_coder_scale (
  input  logic [7:0]         range_high,
  input  logic               vp9,
  input  logic               fixed_bool,
  input  logic [3:0]         size,
  input  logic [15*15-1:0]   entries,
  input  logic [7:0]         prob,
  output logic [15*16-1:0]   bound
);

  logic [3:0] last;

  assign last = fixed_bool ? 4'd1 : size;

  // Multiples of the range, ready long before the entries arrive
  logic [9:0] range_once;
  logic [9:0] range_twice;
  logic [9:0] range_thrice;

  assign range_once   = {2'b00, range_high};
  assign range_twice  = {1'b0, range_high, 1'b0};
  assign range_thrice = range_once + range_twice;

  // The scaled probability (32768 - entry) >> 6 equals ~entry[14:6], plus one when
  // entry[5:0] is zero. The plus one becomes an extra row of the range, and the
  // EC_MIN_PROB term an addend of 8 * (N - 1 - i) that the final shift halves.
  for (genvar i = 0; i < 15; i++) begin : gen_term
    logic [14:0]     entry;
    logic [8:0]      factor;
    logic            round_up;
    logic [16:0]     addend;
    logic [3:0][9:0] digit_row;
    logic [16:0]     product;
    logic [15:0]     value;

    if (i == 0) begin : gen_first
      assign entry    = fixed_bool ? 15'h4000 : entries[14:0];
      assign factor   = vp9 ? {1'b0, prob} : ~entry[14:6];
      assign round_up = !vp9 && entry[5:0] == 6'd0;
      // VP9 split = 1 + (((range - 1) * prob) >> 8), formed as (range * prob + 256 - prob) >> 8
      assign addend   = vp9 ? 17'd256 - {9'd0, prob} : {10'd0, last, 3'b000};
    end else begin : gen_other
      logic [3:0] distance;

      assign entry    = entries[15*i +: 15];
      assign factor   = ~entry[14:6];
      assign round_up = entry[5:0] == 6'd0;
      assign distance = last - 4'(i);
      assign addend   = {10'd0, distance, 3'b000};
    end

    // radix-4 partial products
    for (genvar k = 0; k < 4; k++) begin : gen_digit
      always_comb begin
        case (factor[2*k +: 2])
          2'd0:    digit_row[k] = 10'd0;
          2'd1:    digit_row[k] = range_once;
          2'd2:    digit_row[k] = range_twice;
          default: digit_row[k] = range_thrice;
        endcase
      end
    end

    assign product = {7'd0, digit_row[0]}
                   + {5'd0, digit_row[1], 2'd0}
                   + {3'd0, digit_row[2], 4'd0}
                   + {1'b0, digit_row[3], 6'd0}
                   + (factor[8] ? {1'b0, range_high, 8'd0} : 17'd0)
                   + (round_up ? {9'd0, range_high} : 17'd0)
                   + addend;

    if (i == 0) begin : gen_shared
      assign value       = vp9 ? {product[15:8], 8'h00} : 16'(product >> 1);
      assign bound[15:0] = value;
    end else begin : gen_av1
      assign value             = 16'(product >> 1);
      assign bound[16*i +: 16] = (!vp9 && 4'(i) < last) ? value : 16'd0;
    end
  end

endmodule
