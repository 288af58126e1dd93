// One lockstep copy of the decimal datapath: stages S3 to S7, the multiplier with P1 and P2, and the result register.
module dfu_datapath #(
  parameter int MUL_DIGITS = 2
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic           flush,
  input  logic           gate_open,
  input  logic           s2_go,
  output logic           s3_ready,
  input  logic [3:0]     s2_op,
  input  logic [2:0]     s2_rmode,
  input  logic [3:0]     s2_dst,
  input  logic [63:0]    s2_a,
  input  logic [63:0]    s2_b,
  input  dfu_pkg::side_t s2_side,
  output logic [15:0]    pending,
  output logic           empty,
  output logic           fpr_we,
  output logic [15:0]    fpr_wsel,
  output logic [63:0]    fpr_wdata,
  output logic           r_valid,
  output logic [63:0]    r_result,
  output logic [1:0]     r_cc,
  output logic [3:0]     r_flags,
  output logic           r_wen,
  output logic [3:0]     r_op,
  output logic [15:0]    r_dst_sel,
  output dfu_pkg::side_t r_side
);

  import dfu_pkg::*;

  localparam int CARRY_BITS = (MUL_DIGITS == 1) ? 2 : ((MUL_DIGITS == 2) ? 3 : 4);

  // What a packet carries past S3 besides its numbers
  typedef struct packed {
    logic [3:0] op;
    logic [2:0] rmode;
    logic [3:0] dst;
    side_t      side;
    logic       special;
    logic       special_nan;
    logic       special_default_nan;
    logic       special_inf;
    logic       special_sign;
    logic       invalid;
    logic [1:0] compare_code;
  } packet_t;

  function automatic logic writes_fpr(input logic [3:0] op);
    return (op == OP_ADD) | (op == OP_SUB) | (op == OP_MUL) | (op == OP_LOAD);
  endfunction

  function automatic logic [15:0] one_hot(input logic [3:0] index);
    return 16'(1) << index;
  endfunction

  // VALID BITS
  logic s3_valid;
  logic s4_valid;
  logic s5_valid;
  logic s6_valid;
  logic s7_valid;
  logic p1_valid;
  logic p2_valid;
  logic mul_busy;
  logic mul_last;
  logic s3_leave;
  logic s3_is_mul;
  logic mul_start;
  logic s4_load;

  assign s3_leave = s3_valid & (s3_is_mul ? (!mul_busy | mul_last) : !mul_busy);
  assign mul_start = s3_leave & s3_is_mul;
  assign s4_load = s3_leave & !s3_is_mul;
  assign s3_ready = !s3_valid | s3_leave;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      r_valid <= 1'b0;
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
    end else begin
      s3_valid <= s2_go | (s3_valid & !s3_leave);
      s4_valid <= s4_load;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid | p2_valid;
      s7_valid <= s6_valid;
      r_valid <= s7_valid;
      p1_valid <= mul_last;
      p2_valid <= p1_valid;
    end
  end

  // S3: OPERAND REGISTERS
  // These hold a waiting packet, so gate_open never forces them.
  logic        s3_clock;
  logic [3:0]  s3_op;
  logic [2:0]  s3_rmode;
  logic [3:0]  s3_dst;
  logic [63:0] s3_a;
  logic [63:0] s3_b;
  side_t       s3_side;

  dfu_clock_gate u_gate_s3 (
    .clk     (clk),
    .en      (s2_go),
    .test_en (scan_en),
    .gclk    (s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    s3_op <= s2_op;
    s3_rmode <= s2_rmode;
    s3_dst <= s2_dst;
    s3_a <= s2_a;
    s3_b <= s2_b;
    s3_side <= s2_side;
  end

  assign s3_is_mul = (s3_op == OP_MUL);

  // S3: DECODE
  logic [63:0] decode_x_coefficient;
  logic [63:0] decode_y_coefficient;
  logic [9:0]  decode_x_exponent;
  logic [9:0]  decode_y_exponent;
  logic [9:0]  decode_exponent_difference;
  logic [4:0]  decode_x_leading_zeros;
  logic [4:0]  decode_y_leading_zeros;
  logic        decode_x_zero;
  logic        decode_x_sign;
  logic        decode_y_sign;
  logic        decode_effective_sub;
  logic        decode_product_zero;
  packet_t     decode_packet;

  dfu_dp_decode u_decode (
    .op                  (s3_op),
    .a                   (s3_a),
    .b                   (s3_b),
    .x_coefficient       (decode_x_coefficient),
    .y_coefficient       (decode_y_coefficient),
    .x_exponent          (decode_x_exponent),
    .y_exponent          (decode_y_exponent),
    .exponent_difference (decode_exponent_difference),
    .x_leading_zeros     (decode_x_leading_zeros),
    .y_leading_zeros     (decode_y_leading_zeros),
    .x_zero              (decode_x_zero),
    .x_sign              (decode_x_sign),
    .y_sign              (decode_y_sign),
    .effective_sub       (decode_effective_sub),
    .product_zero        (decode_product_zero),
    .special             (decode_packet.special),
    .special_nan         (decode_packet.special_nan),
    .special_default_nan (decode_packet.special_default_nan),
    .special_inf         (decode_packet.special_inf),
    .special_sign        (decode_packet.special_sign),
    .invalid             (decode_packet.invalid),
    .compare_code        (decode_packet.compare_code)
  );

  assign decode_packet.op = s3_op;
  assign decode_packet.rmode = s3_rmode;
  assign decode_packet.dst = s3_dst;
  assign decode_packet.side = s3_side;

  // S4 REGISTERS
  logic        s4_clock;
  packet_t     s4_packet;
  logic [63:0] s4_x_coefficient;
  logic [63:0] s4_y_coefficient;
  logic [9:0]  s4_x_exponent;
  logic [9:0]  s4_y_exponent;
  logic [9:0]  s4_exponent_difference;
  logic [4:0]  s4_x_leading_zeros;
  logic        s4_x_zero;
  logic        s4_x_sign;
  logic        s4_y_sign;
  logic        s4_effective_sub;

  dfu_clock_gate u_gate_s4 (
    .clk     (clk),
    .en      (s4_load | gate_open),
    .test_en (scan_en),
    .gclk    (s4_clock)
  );

  always_ff @(posedge s4_clock) begin
    s4_packet <= decode_packet;
    s4_x_coefficient <= decode_x_coefficient;
    s4_y_coefficient <= decode_y_coefficient;
    s4_x_exponent <= decode_x_exponent;
    s4_y_exponent <= decode_y_exponent;
    s4_exponent_difference <= decode_exponent_difference;
    s4_x_leading_zeros <= decode_x_leading_zeros;
    s4_x_zero <= decode_x_zero;
    s4_x_sign <= decode_x_sign;
    s4_y_sign <= decode_y_sign;
    s4_effective_sub <= decode_effective_sub;
  end

  // S4: ALIGN
  logic        s4_raw;
  logic        s4_hold;
  logic [63:0] align_x;
  logic [71:0] align_y;
  logic        align_sticky;
  logic [11:0] align_exponent;
  logic        align_may_normalize_left;

  assign s4_raw = (s4_packet.op == OP_LOAD) | (s4_packet.op == OP_CONFIG);
  assign s4_hold = s4_packet.special | s4_raw;

  dfu_dp_align u_align (
    .x_coefficient       (s4_x_coefficient),
    .y_coefficient       (s4_y_coefficient),
    .x_exponent          (s4_x_exponent),
    .y_exponent          (s4_y_exponent),
    .exponent_difference (s4_exponent_difference),
    .x_leading_zeros     (s4_x_leading_zeros),
    .x_zero              (s4_x_zero),
    .effective_sub       (s4_effective_sub),
    .hold                (s4_hold),
    .x_aligned           (align_x),
    .y_aligned           (align_y),
    .sticky              (align_sticky),
    .exponent            (align_exponent),
    .may_normalize_left  (align_may_normalize_left)
  );

  // S5 REGISTERS
  logic        s5_clock;
  packet_t     s5_packet;
  logic [63:0] s5_x;
  logic [71:0] s5_y;
  logic        s5_sticky;
  logic [11:0] s5_exponent;
  logic        s5_may_normalize_left;
  logic        s5_x_sign;
  logic        s5_y_sign;
  logic        s5_effective_sub;

  dfu_clock_gate u_gate_s5 (
    .clk     (clk),
    .en      (s4_valid | gate_open),
    .test_en (scan_en),
    .gclk    (s5_clock)
  );

  always_ff @(posedge s5_clock) begin
    s5_packet <= s4_packet;
    s5_x <= align_x;
    s5_y <= align_y;
    s5_sticky <= align_sticky;
    s5_exponent <= align_exponent;
    s5_may_normalize_left <= align_may_normalize_left;
    s5_x_sign <= s4_x_sign;
    s5_y_sign <= s4_y_sign;
    s5_effective_sub <= s4_effective_sub;
  end

  // S5: ADD
  logic        s5_raw;
  logic [71:0] add_digits;
  logic        add_carry;
  logic        add_sign;

  // Named nets rather than port expressions, which Icarus evaluates wrongly on packed structs
  assign s5_raw = (s5_packet.op == OP_LOAD) | (s5_packet.op == OP_CONFIG);

  dfu_dp_add u_add (
    .x_aligned     (s5_x),
    .y_aligned     (s5_y),
    .sticky        (s5_sticky),
    .effective_sub (s5_effective_sub),
    .raw           (s5_raw),
    .x_sign        (s5_x_sign),
    .y_sign        (s5_y_sign),
    .digits        (add_digits),
    .carry         (add_carry),
    .sign          (add_sign)
  );

  // MULTIPLIER
  logic [63:0]                high_sum;
  logic [15*CARRY_BITS-1:0]   high_carry;
  logic [63:0]                low_sum;
  logic [16*CARRY_BITS-1:0]   low_carry;

  dfu_mul #(.DIGITS(MUL_DIGITS)) u_mul (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .flush        (flush),
    .start        (mul_start),
    .multiplicand (decode_x_coefficient),
    .multiplier   (decode_y_coefficient),
    .busy         (mul_busy),
    .last         (mul_last),
    .high_sum     (high_sum),
    .high_carry   (high_carry),
    .low_sum      (low_sum),
    .low_carry    (low_carry)
  );

  // The multiply's own fields, held while it iterates
  logic        mul_clock;
  packet_t     mul_packet;
  logic [9:0]  mul_x_exponent;
  logic [9:0]  mul_y_exponent;
  logic [4:0]  mul_x_leading_zeros;
  logic [4:0]  mul_y_leading_zeros;
  logic        mul_product_zero;
  logic        mul_sign;

  dfu_clock_gate u_gate_mul (
    .clk     (clk),
    .en      (mul_start),
    .test_en (scan_en),
    .gclk    (mul_clock)
  );

  always_ff @(posedge mul_clock) begin
    mul_packet <= decode_packet;
    mul_x_exponent <= decode_x_exponent;
    mul_y_exponent <= decode_y_exponent;
    mul_x_leading_zeros <= decode_x_leading_zeros;
    mul_y_leading_zeros <= decode_y_leading_zeros;
    mul_product_zero <= decode_product_zero;
    mul_sign <= decode_x_sign;
  end

  // DIGIT-COUNT ANTICIPATION
  // Worked out during the iterations, so P2's shift amount is ready with the product.
  logic [5:0]  plan_shift;
  logic [11:0] plan_exponent;
  logic [5:0]  plan_top_index;
  logic        plan_may_normalize_left;
  logic        plan_tiny_full;
  logic        plan_tiny_short;
  logic        plan_fold_full;
  logic        plan_fold_short;

  dfu_mul_plan u_plan (
    .x_exponent         (mul_x_exponent),
    .y_exponent         (mul_y_exponent),
    .x_leading_zeros    (mul_x_leading_zeros),
    .y_leading_zeros    (mul_y_leading_zeros),
    .special            (mul_packet.special),
    .product_zero       (mul_product_zero),
    .shift              (plan_shift),
    .exponent           (plan_exponent),
    .top_index          (plan_top_index),
    .may_normalize_left (plan_may_normalize_left),
    .tiny_full          (plan_tiny_full),
    .tiny_short         (plan_tiny_short),
    .fold_full          (plan_fold_full),
    .fold_short         (plan_fold_short)
  );

  // P1 REGISTERS
  // The product itself stays in the multiplier's accumulator for P1.
  logic        p1_clock;
  packet_t     p1_packet;
  logic        p1_sign;
  logic [5:0]  p1_shift;
  logic [11:0] p1_exponent;
  logic [5:0]  p1_top_index;
  logic        p1_may_normalize_left;
  logic        p1_tiny_full;
  logic        p1_tiny_short;
  logic        p1_fold_full;
  logic        p1_fold_short;

  dfu_clock_gate u_gate_p1 (
    .clk     (clk),
    .en      (mul_last | gate_open),
    .test_en (scan_en),
    .gclk    (p1_clock)
  );

  always_ff @(posedge p1_clock) begin
    p1_packet <= mul_packet;
    p1_sign <= mul_sign;
    p1_shift <= plan_shift;
    p1_exponent <= plan_exponent;
    p1_top_index <= plan_top_index;
    p1_may_normalize_left <= plan_may_normalize_left;
    p1_tiny_full <= plan_tiny_full;
    p1_tiny_short <= plan_tiny_short;
    p1_fold_full <= plan_fold_full;
    p1_fold_short <= plan_fold_short;
  end

  // P1: RESOLVE
  logic [127:0] resolve_product;

  dfu_mul_resolve #(.CARRY_BITS(CARRY_BITS)) u_resolve (
    .low_sum    (low_sum),
    .low_carry  (low_carry),
    .high_sum   (high_sum),
    .high_carry (high_carry),
    .product    (resolve_product)
  );

  // P2 REGISTERS
  logic         p2_clock;
  packet_t      p2_packet;
  logic         p2_sign;
  logic [127:0] p2_product;
  logic [5:0]   p2_shift;
  logic [11:0]  p2_exponent;
  logic [5:0]   p2_top_index;
  logic         p2_may_normalize_left;
  logic         p2_tiny_full;
  logic         p2_tiny_short;
  logic         p2_fold_full;
  logic         p2_fold_short;

  dfu_clock_gate u_gate_p2 (
    .clk     (clk),
    .en      (p1_valid | gate_open),
    .test_en (scan_en),
    .gclk    (p2_clock)
  );

  always_ff @(posedge p2_clock) begin
    p2_packet <= p1_packet;
    p2_sign <= p1_sign;
    p2_product <= resolve_product;
    p2_shift <= p1_shift;
    p2_exponent <= p1_exponent;
    p2_top_index <= p1_top_index;
    p2_may_normalize_left <= p1_may_normalize_left;
    p2_tiny_full <= p1_tiny_full;
    p2_tiny_short <= p1_tiny_short;
    p2_fold_full <= p1_fold_full;
    p2_fold_short <= p1_fold_short;
  end

  // P2: WINDOW
  logic [71:0] window_digits;
  logic        window_sticky;
  logic        window_top_zero;

  dfu_mul_window u_window (
    .product   (p2_product),
    .shift     (p2_shift),
    .top_index (p2_top_index),
    .digits    (window_digits),
    .sticky    (window_sticky),
    .top_zero  (window_top_zero)
  );

  // S6 REGISTERS
  // The product joins here. The order rules keep it from meeting a packet from S5.
  logic        s6_clock;
  packet_t     s6_packet;
  logic [71:0] s6_digits;
  logic        s6_carry;
  logic        s6_sticky;
  logic        s6_may_normalize_left;
  logic [11:0] s6_exponent;
  logic        s6_sign;
  logic        s6_effective_sub;
  logic        s6_tiny;
  logic        s6_fold;

  dfu_clock_gate u_gate_s6 (
    .clk     (clk),
    .en      (s5_valid | p2_valid | gate_open),
    .test_en (scan_en),
    .gclk    (s6_clock)
  );

  always_ff @(posedge s6_clock) begin
    if (p2_valid) begin
      s6_packet <= p2_packet;
      s6_digits <= window_digits;
      s6_carry <= 1'b0;
      s6_sticky <= window_sticky;
      s6_may_normalize_left <= p2_may_normalize_left;
      s6_exponent <= p2_exponent;
      s6_sign <= p2_sign;
      s6_effective_sub <= 1'b0;
      s6_tiny <= window_top_zero ? p2_tiny_short : p2_tiny_full;
      s6_fold <= window_top_zero ? p2_fold_short : p2_fold_full;
    end else begin
      s6_packet <= s5_packet;
      s6_digits <= add_digits;
      s6_carry <= add_carry;
      s6_sticky <= s5_sticky;
      s6_may_normalize_left <= s5_may_normalize_left;
      s6_exponent <= s5_exponent;
      s6_sign <= add_sign;
      s6_effective_sub <= s5_effective_sub;
      s6_tiny <= 1'b0;
      s6_fold <= 1'b0;
    end
  end

  // S6: ROUND
  logic [63:0] round_coefficient;
  logic [11:0] round_exponent;
  logic        round_sign;
  logic        round_inexact;
  logic        round_underflow;
  logic        round_exact_zero;
  logic        round_result_zero;
  logic [3:0]  round_fold_amount;
  packet_t     round_packet;

  dfu_dp_round u_round (
    .digits             (s6_digits),
    .carry              (s6_carry),
    .sticky             (s6_sticky),
    .may_normalize_left (s6_may_normalize_left),
    .exponent           (s6_exponent),
    .sign               (s6_sign),
    .rmode              (s6_packet.rmode),
    .effective_sub      (s6_effective_sub),
    .tiny               (s6_tiny),
    .coefficient        (round_coefficient),
    .rounded_exponent   (round_exponent),
    .rounded_sign       (round_sign),
    .inexact            (round_inexact),
    .underflow          (round_underflow),
    .exact_zero         (round_exact_zero),
    .result_zero        (round_result_zero),
    .fold_amount        (round_fold_amount)
  );

  // The ordered compare settles here, from the sign of A - B.
  always_comb begin
    round_packet = s6_packet;
    if (!s6_packet.special) begin
      if (round_exact_zero) begin
        round_packet.compare_code = 2'd0;
      end else begin
        round_packet.compare_code = s6_sign ? 2'd1 : 2'd2;
      end
    end
  end

  // S7 REGISTERS
  logic        s7_clock;
  packet_t     s7_packet;
  logic [63:0] s7_coefficient;
  logic [11:0] s7_exponent;
  logic        s7_sign;
  logic        s7_fold;
  logic [3:0]  s7_fold_amount;
  logic        s7_inexact;
  logic        s7_underflow;
  logic        s7_result_zero;

  dfu_clock_gate u_gate_s7 (
    .clk     (clk),
    .en      (s6_valid | gate_open),
    .test_en (scan_en),
    .gclk    (s7_clock)
  );

  always_ff @(posedge s7_clock) begin
    s7_packet <= round_packet;
    s7_coefficient <= round_coefficient;
    s7_exponent <= round_exponent;
    s7_sign <= round_sign;
    s7_fold <= s6_fold;
    s7_fold_amount <= round_fold_amount;
    s7_inexact <= round_inexact;
    s7_underflow <= round_underflow;
    s7_result_zero <= round_result_zero;
  end

  // S7: ENCODE
  logic [63:0] encode_result;
  logic [1:0]  encode_cc;
  logic [3:0]  encode_flags;
  logic        s7_wen;
  logic [15:0] s7_dst_sel;

  dfu_dp_encode u_encode (
    .op                  (s7_packet.op),
    .rmode               (s7_packet.rmode),
    .coefficient         (s7_coefficient),
    .exponent            (s7_exponent),
    .sign                (s7_sign),
    .fold                (s7_fold),
    .fold_amount         (s7_fold_amount),
    .result_zero         (s7_result_zero),
    .inexact             (s7_inexact),
    .underflow           (s7_underflow),
    .special             (s7_packet.special),
    .special_nan         (s7_packet.special_nan),
    .special_default_nan (s7_packet.special_default_nan),
    .special_inf         (s7_packet.special_inf),
    .special_sign        (s7_packet.special_sign),
    .invalid             (s7_packet.invalid),
    .compare_code        (s7_packet.compare_code),
    .result              (encode_result),
    .cc                  (encode_cc),
    .flags               (encode_flags)
  );

  assign s7_wen = writes_fpr(s7_packet.op);
  assign s7_dst_sel = one_hot(s7_packet.dst);

  // WORKING FPR WRITE
  assign fpr_we = s7_valid & s7_wen & !flush;
  assign fpr_wsel = s7_dst_sel;
  assign fpr_wdata = encode_result;

  // RESULT REGISTER
  logic result_clock;

  dfu_clock_gate u_gate_result (
    .clk     (clk),
    .en      (s7_valid | gate_open),
    .test_en (scan_en),
    .gclk    (result_clock)
  );

  always_ff @(posedge result_clock) begin
    r_result <= encode_result;
    r_cc <= encode_cc;
    r_flags <= encode_flags;
    r_wen <= s7_wen;
    r_op <= s7_packet.op;
    r_dst_sel <= s7_dst_sel;
    r_side <= s7_packet.side;
  end

  // SCOREBOARD AND SERIALIZATION
  always_comb begin
    pending = 16'h0;
    if (s3_valid & writes_fpr(s3_op)) begin
      pending = pending | one_hot(s3_dst);
    end
    if (mul_busy) begin
      pending = pending | one_hot(mul_packet.dst);
    end
    if (p1_valid) begin
      pending = pending | one_hot(p1_packet.dst);
    end
    if (p2_valid) begin
      pending = pending | one_hot(p2_packet.dst);
    end
    if (s4_valid & writes_fpr(s4_packet.op)) begin
      pending = pending | one_hot(s4_packet.dst);
    end
    if (s5_valid & writes_fpr(s5_packet.op)) begin
      pending = pending | one_hot(s5_packet.dst);
    end
    if (s6_valid & writes_fpr(s6_packet.op)) begin
      pending = pending | one_hot(s6_packet.dst);
    end
    if (s7_valid & s7_wen) begin
      pending = pending | one_hot(s7_packet.dst);
    end
  end

  assign empty = !(s3_valid | mul_busy | p1_valid | p2_valid | s4_valid | s5_valid | s6_valid | s7_valid | r_valid);

endmodule
