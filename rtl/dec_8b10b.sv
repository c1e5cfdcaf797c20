module dec_8b10b
  import lsync_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic [RAW_BITS-1:0] al_data,
  input  logic                al_valid,
  input  logic                al_first,
  input  logic                locked,
  output logic [15:0]         dec_data,
  output logic                dec_valid,
  output logic                dec_first,
  output logic                dec_locked,
  output logic [1:0]          dec_errors
);

  // per-symbol look-up result
  // disparity error and running disparity out are given for both values of the disparity in,
  // so that the second stage only selects along the chain.
  typedef struct packed {
    logic [7:0] data;
    logic       code_error;
    logic [1:0] disparity_error;
    logic [1:0] disparity_out;
  } symbol_t;

  // 5b/6b data code groups, abcdei written a first
  function automatic logic [5:0] decode_6b(input logic [5:0] abcdei);
    case (abcdei)
      6'b100111, 6'b011000: decode_6b = {1'b1, 5'd0};
      6'b011101, 6'b100010: decode_6b = {1'b1, 5'd1};
      6'b101101, 6'b010010: decode_6b = {1'b1, 5'd2};
      6'b110001:            decode_6b = {1'b1, 5'd3};
      6'b110101, 6'b001010: decode_6b = {1'b1, 5'd4};
      6'b101001:            decode_6b = {1'b1, 5'd5};
      6'b011001:            decode_6b = {1'b1, 5'd6};
      6'b111000, 6'b000111: decode_6b = {1'b1, 5'd7};
      6'b111001, 6'b000110: decode_6b = {1'b1, 5'd8};
      6'b100101:            decode_6b = {1'b1, 5'd9};
      6'b010101:            decode_6b = {1'b1, 5'd10};
      6'b110100:            decode_6b = {1'b1, 5'd11};
      6'b001101:            decode_6b = {1'b1, 5'd12};
      6'b101100:            decode_6b = {1'b1, 5'd13};
      6'b011100:            decode_6b = {1'b1, 5'd14};
      6'b010111, 6'b101000: decode_6b = {1'b1, 5'd15};
      6'b011011, 6'b100100: decode_6b = {1'b1, 5'd16};
      6'b100011:            decode_6b = {1'b1, 5'd17};
      6'b010011:            decode_6b = {1'b1, 5'd18};
      6'b110010:            decode_6b = {1'b1, 5'd19};
      6'b001011:            decode_6b = {1'b1, 5'd20};
      6'b101010:            decode_6b = {1'b1, 5'd21};
      6'b011010:            decode_6b = {1'b1, 5'd22};
      6'b111010, 6'b000101: decode_6b = {1'b1, 5'd23};
      6'b110011, 6'b001100: decode_6b = {1'b1, 5'd24};
      6'b100110:            decode_6b = {1'b1, 5'd25};
      6'b010110:            decode_6b = {1'b1, 5'd26};
      6'b110110, 6'b001001: decode_6b = {1'b1, 5'd27};
      6'b001110:            decode_6b = {1'b1, 5'd28};
      6'b101110, 6'b010001: decode_6b = {1'b1, 5'd29};
      6'b011110, 6'b100001: decode_6b = {1'b1, 5'd30};
      6'b101011, 6'b010100: decode_6b = {1'b1, 5'd31};
      6'b001111, 6'b110000: decode_6b = {1'b0, 5'd28};
      default:              decode_6b = {1'b0, 5'd0};
    endcase
  endfunction

  // 3b/4b code groups, fghj written f first
  function automatic logic [2:0] decode_4b(input logic [3:0] fghj);
    case (fghj)
      4'b1011, 4'b0100:                   decode_4b = 3'd0;
      4'b1001:                            decode_4b = 3'd1;
      4'b0101:                            decode_4b = 3'd2;
      4'b1100, 4'b0011:                   decode_4b = 3'd3;
      4'b1101, 4'b0010:                   decode_4b = 3'd4;
      4'b1010:                            decode_4b = 3'd5;
      4'b0110:                            decode_4b = 3'd6;
      4'b1110, 4'b0001, 4'b0111, 4'b1000: decode_4b = 3'd7;
      default:                            decode_4b = 3'd0;
    endcase
  endfunction

  function automatic logic [2:0] ones_6b(input logic [5:0] bits);
    ones_6b = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]) + 3'(bits[4]) + 3'(bits[5]);
  endfunction

  function automatic logic [2:0] ones_4b(input logic [3:0] bits);
    ones_4b = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  function automatic symbol_t look_up(input logic [9:0] code, input logic k_allowed);
    logic [5:0] abcdei;
    logic [3:0] fghj;
    logic [5:0] data_6b;
    logic [2:0] weight_6b;
    logic [2:0] weight_4b;
    logic       k28;
    logic       k_plus;
    logic       k_minus;
    logic       x_minus_a7;
    logic       x_plus_a7;
    logic       plus_after_6b;
    logic       minus_after_6b;
    logic       plus_column;
    logic       minus_column;
    logic       valid_group;
    logic       control;
    logic       positive_6b;
    logic       negative_6b;
    logic       positive_4b;
    logic       negative_4b;
    logic       bad_6b_minus;
    logic       bad_6b_plus;
    logic       bad_4b_minus;
    logic       bad_4b_plus;
    logic       rd_after_6b_minus;
    logic       rd_after_6b_plus;

    abcdei = {code[0], code[1], code[2], code[3], code[4], code[5]};
    fghj = {code[6], code[7], code[8], code[9]};
    data_6b = decode_6b(abcdei);
    weight_6b = ones_6b(abcdei);
    weight_4b = ones_4b(fghj);

    // special 6b groups
    k28 = abcdei == 6'b001111 || abcdei == 6'b110000;
    k_plus = abcdei == 6'b111010 || abcdei == 6'b110110 || abcdei == 6'b101110 || abcdei == 6'b011110;
    k_minus = abcdei == 6'b000101 || abcdei == 6'b001001 || abcdei == 6'b010001 || abcdei == 6'b100001;
    x_minus_a7 = abcdei == 6'b100011 || abcdei == 6'b010011 || abcdei == 6'b001011;
    x_plus_a7 = abcdei == 6'b110100 || abcdei == 6'b101100 || abcdei == 6'b011100;

    // disparity in front of the 4b sub-block that a valid 6b sub-block leaves
    plus_after_6b = (data_6b[5] || k28) && (weight_6b == 3'd4 || (weight_6b == 3'd3 && abcdei != 6'b111000));
    minus_after_6b = (data_6b[5] || k28) && (weight_6b == 3'd2 || (weight_6b == 3'd3 && abcdei != 6'b000111));

    // valid code groups of either disparity
    plus_column = fghj == 4'b0100 || fghj == 4'b1001 || fghj == 4'b0101 || fghj == 4'b0011 || fghj == 4'b0010 || fghj == 4'b1010 || fghj == 4'b0110;
    minus_column = fghj == 4'b1011 || fghj == 4'b1001 || fghj == 4'b0101 || fghj == 4'b1100 || fghj == 4'b1101 || fghj == 4'b1010 || fghj == 4'b0110;
    valid_group = (plus_after_6b && plus_column)
               || (minus_after_6b && minus_column)
               || (plus_after_6b && fghj == 4'b0001 && !k28 && !x_plus_a7)
               || (minus_after_6b && fghj == 4'b1110 && !k28 && !x_minus_a7)
               || (plus_after_6b && fghj == 4'b1000 && (k28 || k_plus || x_plus_a7))
               || (minus_after_6b && fghj == 4'b0111 && (k28 || k_minus || x_minus_a7));
    control = k28 || (k_plus && fghj == 4'b1000) || (k_minus && fghj == 4'b0111);

    // decoded byte, K28 of positive disparity has its 4b sub-block inverted
    look_up.data[4:0] = data_6b[4:0];
    look_up.data[7:5] = decode_4b(abcdei == 6'b110000 ? ~fghj : fghj);
    look_up.code_error = !valid_group || (control && !k_allowed);

    // running disparity rule, applied to every sub-block
    positive_6b = weight_6b > 3'd3 || abcdei == 6'b000111;
    negative_6b = weight_6b < 3'd3 || abcdei == 6'b111000;
    positive_4b = weight_4b > 3'd2 || fghj == 4'b0011;
    negative_4b = weight_4b < 3'd2 || fghj == 4'b1100;

    // sub-blocks that the disparity in front of them does not allow
    bad_6b_minus = weight_6b < 3'd3 || abcdei == 6'b000111;
    bad_6b_plus = weight_6b > 3'd3 || abcdei == 6'b111000;
    bad_4b_minus = weight_4b < 3'd2 || fghj == 4'b0011;
    bad_4b_plus = weight_4b > 3'd2 || fghj == 4'b1100;

    // index 0 for negative disparity in, 1 for positive
    rd_after_6b_minus = positive_6b;
    rd_after_6b_plus = !negative_6b;
    look_up.disparity_error[0] = bad_6b_minus || (rd_after_6b_minus ? bad_4b_plus : bad_4b_minus);
    look_up.disparity_error[1] = bad_6b_plus || (rd_after_6b_plus ? bad_4b_plus : bad_4b_minus);
    look_up.disparity_out[0] = positive_4b || (!negative_4b && rd_after_6b_minus);
    look_up.disparity_out[1] = positive_4b || (!negative_4b && rd_after_6b_plus);
  endfunction

  // stage 1: table look-up
  // symbol 0 of a frame is the comma, so the pair at al_first has no K check on its first symbol
  symbol_t look_up_0;
  symbol_t look_up_1;
  logic    look_up_valid;
  logic    look_up_first;
  logic    look_up_locked;

  always_ff @(posedge clk) begin
    look_up_0 <= look_up(al_data[9:0], al_first);
    look_up_1 <= look_up(al_data[19:10], 1'b0);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      look_up_valid <= 1'b0;
      look_up_first <= 1'b0;
      look_up_locked <= 1'b0;
    end else begin
      look_up_valid <= al_valid;
      look_up_first <= al_first;
      look_up_locked <= locked;
    end
  end

  // stage 2: running disparity chain and error count
  logic disparity;
  logic disparity_mid;
  logic disparity_end;
  logic error_0;
  logic error_1;

  assign disparity_mid = look_up_0.disparity_out[disparity];
  assign disparity_end = look_up_1.disparity_out[disparity_mid];
  assign error_0 = look_up_0.code_error || look_up_0.disparity_error[disparity];
  assign error_1 = look_up_1.code_error || look_up_1.disparity_error[disparity_mid];

  always_ff @(posedge clk) begin
    if (reset) begin
      disparity <= 1'b0;
    end else if (look_up_valid) begin
      disparity <= disparity_end;
    end
  end

  always_ff @(posedge clk) begin
    dec_data <= {look_up_1.data, look_up_0.data};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid <= 1'b0;
      dec_first <= 1'b0;
      dec_locked <= 1'b0;
      dec_errors <= '0;
    end else begin
      dec_valid <= look_up_valid;
      dec_first <= look_up_first;
      dec_locked <= look_up_locked;
      dec_errors <= look_up_valid ? 2'(error_0) + 2'(error_1) : 2'd0;
    end
  end

endmodule
