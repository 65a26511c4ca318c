// Table decode of one 8b/10b code group, with its validity under each disparity.
module lce_8b10b_decode (
  input  logic [9:0] code,        // bit 0 is a, the first bit received
  output logic [7:0] value,       // HGFEDCBA
  output logic       is_k,
  output logic       valid_minus, // in the table for running disparity -
  output logic       valid_plus,  // in the table for running disparity +
  output logic [1:0] sets_plus,   // [0] 6-bit, [1] 4-bit sub-block leaves the disparity +
  output logic [1:0] sets_minus,  // leaves it -
  output logic [1:0] bad_plus,    // not allowed after disparity +
  output logic [1:0] bad_minus    // not allowed after disparity -
);

  // MEMBERSHIP FOR RUNNING DISPARITY -
  // The table for + is the complement of the table for -, so the check for
  // + runs on the complemented group.
  function automatic logic in_minus_table(input logic [9:0] group);
    logic [5:0] six;
    logic [3:0] four;
    logic       six_ok;
    logic       six_heavy;
    logic       k28;
    logic       a7_data;
    logic       k_row;
    logic       four_ok;
    six = {group[0], group[1], group[2], group[3], group[4], group[5]};
    four = {group[6], group[7], group[8], group[9]};
    six_ok = 1'b1;
    six_heavy = 1'b0;
    k28 = 1'b0;
    a7_data = 1'b0;
    k_row = 1'b0;
    case (six)
      6'b100111, 6'b011101, 6'b101101, 6'b110101, 6'b111001, 6'b010111, 6'b011011,
      6'b110011, 6'b101011: six_heavy = 1'b1;
      6'b111010, 6'b110110, 6'b101110, 6'b011110: begin
        six_heavy = 1'b1;
        k_row = 1'b1;
      end
      6'b001111: begin
        six_heavy = 1'b1;
        k28 = 1'b1;
      end
      6'b100011, 6'b010011, 6'b001011: a7_data = 1'b1;
      6'b110001, 6'b101001, 6'b011001, 6'b111000, 6'b100101, 6'b010101, 6'b110100,
      6'b001101, 6'b101100, 6'b011100, 6'b110010, 6'b101010, 6'b011010, 6'b100110,
      6'b010110, 6'b001110: six_ok = 1'b1;
      default: six_ok = 1'b0;
    endcase
    if (k28) begin
      case (four)
        4'b0100, 4'b1001, 4'b0101, 4'b0011, 4'b0010, 4'b1010, 4'b0110, 4'b1000: four_ok = 1'b1;
        default: four_ok = 1'b0;
      endcase
    end else if (six_heavy) begin
      case (four)
        4'b0100, 4'b1001, 4'b0101, 4'b0011, 4'b0010, 4'b1010, 4'b0110, 4'b0001: four_ok = 1'b1;
        4'b1000: four_ok = k_row;
        default: four_ok = 1'b0;
      endcase
    end else begin
      case (four)
        4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110: four_ok = 1'b1;
        4'b1110: four_ok = !a7_data;
        4'b0111: four_ok = a7_data;
        default: four_ok = 1'b0;
      endcase
    end
    return six_ok && four_ok;
  endfunction

  logic [5:0] six;
  logic [3:0] four;
  logic [4:0] low_bits;
  logic [2:0] high_bits;
  logic [3:0] four_for_value;
  logic       k28;
  logic       k_row;
  logic [2:0] six_ones;
  logic [2:0] four_ones;

  assign six = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign four = {code[6], code[7], code[8], code[9]};

  // 5B/6B
  always_comb begin
    case (six)
      6'b100111, 6'b011000: low_bits = 5'd0;
      6'b011101, 6'b100010: low_bits = 5'd1;
      6'b101101, 6'b010010: low_bits = 5'd2;
      6'b110001:            low_bits = 5'd3;
      6'b110101, 6'b001010: low_bits = 5'd4;
      6'b101001:            low_bits = 5'd5;
      6'b011001:            low_bits = 5'd6;
      6'b111000, 6'b000111: low_bits = 5'd7;
      6'b111001, 6'b000110: low_bits = 5'd8;
      6'b100101:            low_bits = 5'd9;
      6'b010101:            low_bits = 5'd10;
      6'b110100:            low_bits = 5'd11;
      6'b001101:            low_bits = 5'd12;
      6'b101100:            low_bits = 5'd13;
      6'b011100:            low_bits = 5'd14;
      6'b010111, 6'b101000: low_bits = 5'd15;
      6'b011011, 6'b100100: low_bits = 5'd16;
      6'b100011:            low_bits = 5'd17;
      6'b010011:            low_bits = 5'd18;
      6'b110010:            low_bits = 5'd19;
      6'b001011:            low_bits = 5'd20;
      6'b101010:            low_bits = 5'd21;
      6'b011010:            low_bits = 5'd22;
      6'b111010, 6'b000101: low_bits = 5'd23;
      6'b110011, 6'b001100: low_bits = 5'd24;
      6'b100110:            low_bits = 5'd25;
      6'b010110:            low_bits = 5'd26;
      6'b110110, 6'b001001: low_bits = 5'd27;
      6'b001110:            low_bits = 5'd28;
      6'b101110, 6'b010001: low_bits = 5'd29;
      6'b011110, 6'b100001: low_bits = 5'd30;
      6'b101011, 6'b010100: low_bits = 5'd31;
      6'b001111, 6'b110000: low_bits = 5'd28;
      default:              low_bits = 5'd0;
    endcase
  end

  assign k28 = (six == 6'b001111) || (six == 6'b110000);
  assign k_row = !k28 && (low_bits == 5'd23 || low_bits == 5'd27 || low_bits == 5'd29 || low_bits == 5'd30);

  // 3B/4B
  // K28 in its + form carries the complement of the 4b code of its - form.
  assign four_for_value = (six == 6'b110000) ? ~four : four;

  always_comb begin
    case (four_for_value)
      4'b1011, 4'b0100:                   high_bits = 3'd0;
      4'b1001:                            high_bits = 3'd1;
      4'b0101:                            high_bits = 3'd2;
      4'b1100, 4'b0011:                   high_bits = 3'd3;
      4'b1101, 4'b0010:                   high_bits = 3'd4;
      4'b1010:                            high_bits = 3'd5;
      4'b0110:                            high_bits = 3'd6;
      default:                            high_bits = 3'd7;
    endcase
  end

  assign value = {high_bits, low_bits};
  assign is_k = k28 || (k_row && (four == 4'b0111 || four == 4'b1000));

  // TABLE MEMBERSHIP
  assign valid_minus = in_minus_table(code);
  assign valid_plus = in_minus_table(~code);

  // SUB-BLOCK DISPARITY
  // 000111 and 0011 leave the disparity +, 111000 and 1100 leave it -, and
  // each is allowed only where it keeps the disparity it finds.
  always_comb begin
    six_ones = 3'd0;
    for (int i = 0; i < 6; i++) begin
      six_ones = six_ones + {2'd0, six[i]};
    end
    four_ones = 3'd0;
    for (int i = 0; i < 4; i++) begin
      four_ones = four_ones + {2'd0, four[i]};
    end
  end

  assign sets_plus[0] = (six_ones > 3'd3) || (six == 6'b000111);
  assign sets_minus[0] = (six_ones < 3'd3) || (six == 6'b111000);
  assign bad_plus[0] = (six_ones > 3'd3) || (six == 6'b111000);
  assign bad_minus[0] = (six_ones < 3'd3) || (six == 6'b000111);

  assign sets_plus[1] = (four_ones > 3'd2) || (four == 4'b0011);
  assign sets_minus[1] = (four_ones < 3'd2) || (four == 4'b1100);
  assign bad_plus[1] = (four_ones > 3'd2) || (four == 4'b1100);
  assign bad_minus[1] = (four_ones < 3'd2) || (four == 4'b0011);

endmodule
