// Three BCD digits from one densely packed declet, non-canonical codes included.
module dfu_dpd_declet_decode (
  input  logic [9:0]  declet,
  output logic [11:0] digits   // hundreds in 11:8
);

  logic p, q, r, s, t, u, v, w, x, y;

  assign p = declet[9];
  assign q = declet[8];
  assign r = declet[7];
  assign s = declet[6];
  assign t = declet[5];
  assign u = declet[4];
  assign v = declet[3];
  assign w = declet[2];
  assign x = declet[1];
  assign y = declet[0];

  always_comb begin
    if (!v) begin
      digits = {1'b0, p, q, r, 1'b0, s, t, u, 1'b0, w, x, y};
    end else begin
      case ({w, x})
        2'b00: digits = {1'b0, p, q, r, 1'b0, s, t, u, 3'b100, y};
        2'b01: digits = {1'b0, p, q, r, 3'b100, u, 1'b0, s, t, y};
        2'b10: digits = {3'b100, r, 1'b0, s, t, u, 1'b0, p, q, y};
        default: begin
          case ({s, t})
            2'b00: digits = {3'b100, r, 3'b100, u, 1'b0, p, q, y};
            2'b01: digits = {3'b100, r, 1'b0, p, q, u, 3'b100, y};
            2'b10: digits = {1'b0, p, q, r, 3'b100, u, 3'b100, y};
            default: digits = {3'b100, r, 3'b100, u, 3'b100, y};
          endcase
        end
      endcase
    end
  end

endmodule
