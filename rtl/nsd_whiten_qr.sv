// Whitening and QR factorisation of one carrier every six cycles, bit-exact to the reference model.
// A pool of MULTIPLIERS shared multipliers runs the static modulo schedule of nsd_schedule_pkg: in each
// phase every multiplier takes the operands of one fixed operation from the held values, and the sums,
// roundings and saturations follow in fixed stages. Every value sits in a delay line that advances once
// per interval at its own phase, so a consumer in cycle c reads tap (c - ready) / 6 of it.
module nsd_whiten_qr
  import nsd_schedule_pkg::*;
#(
  parameter int MULTIPLIERS = 12
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] phase,
  input  logic in_valid,
  input  logic signed [15:0] y1_re,
  input  logic signed [15:0] y1_im,
  input  logic signed [15:0] y2_re,
  input  logic signed [15:0] y2_im,
  input  logic signed [11:0] h11_re,
  input  logic signed [11:0] h11_im,
  input  logic signed [11:0] h12_re,
  input  logic signed [11:0] h12_im,
  input  logic signed [11:0] h21_re,
  input  logic signed [11:0] h21_im,
  input  logic signed [11:0] h22_re,
  input  logic signed [11:0] h22_im,
  input  logic [15:0] r11,
  input  logic [15:0] r22,
  input  logic signed [15:0] r12_re,
  input  logic signed [15:0] r12_im,
  output logic out_valid,
  output logic signed [15:0] q_r11,
  output logic signed [15:0] q_r12_re,
  output logic signed [15:0] q_r12_im,
  output logic signed [15:0] q_r22_re,
  output logic signed [15:0] q_r22_im,
  output logic signed [15:0] q_z1_re,
  output logic signed [15:0] q_z1_im,
  output logic signed [15:0] q_z2_re,
  output logic signed [15:0] q_z2_im
);

  localparam int SETTING = MULTIPLIERS - MULTIPLIERS_FIRST;

  // issue to product register of a pool multiplier
  localparam int PRODUCT_DELAY = 3;

  // schedule of this MULTIPLIERS value
  function automatic int operation_cycle(int operation);
    return OPERATION_CYCLE[SETTING][operation];
  endfunction

  function automatic int operation_unit(int operation);
    return OPERATION_UNIT[SETTING][operation];
  endfunction

  function automatic int slot_operation(int unit, int slot);
    return SLOT_OPERATION[SETTING][unit][slot];
  endfunction

  function automatic int value_ready(int value);
    return VALUE_READY[SETTING][value];
  endfunction

  // taps of a value's delay line; every line has at least the first
  function automatic int value_depth(int value);
    return VALUE_TAPS[SETTING][value] > 1 ? VALUE_TAPS[SETTING][value] : 1;
  endfunction

  // A line stores only the bits of its value that can change. The H samples are four
  // times the input, the mantissas have 14 bits and every shift is below 32. The L21
  // shift is 23 - ea with ea from 8 to 15, so its bit 3 is always set.
  function automatic int value_bottom(int value);
    case (value)
      V_H11_RE, V_H11_IM, V_H12_RE, V_H12_IM: return 2;
      V_H21_RE, V_H21_IM, V_H22_RE, V_H22_IM: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic int value_top(int value);
    case (value)
      V_RA, V_RB, V_RG: return 13;
      V_SHIFT_L21: return 2;
      V_SHIFT_TOP, V_SHIFT_BOTTOM, V_SHIFT_Q, V_SHIFT_ROOT: return 4;
      default: return 15;
    endcase
  endfunction

  function automatic logic [15:0] value_fixed(int value);
    return value == V_SHIFT_L21 ? 16'h0008 : 16'h0000;
  endfunction

  function automatic int tap(int value, int cycle);
    return (cycle - value_ready(value)) / INTERVAL;
  endfunction

  function automatic int left_operand(int operation);
    return OPERATION_SWAP[SETTING][operation] ? OPERATION_RIGHT[operation] : OPERATION_LEFT[operation];
  endfunction

  function automatic int right_operand(int operation);
    return OPERATION_SWAP[SETTING][operation] ? OPERATION_LEFT[operation] : OPERATION_RIGHT[operation];
  endfunction

  function automatic bit has_scale(int unit);
    return SCALE_UNIT[SETTING][unit];
  endfunction

  function automatic logic [2:0] phase_of(int cycle);
    return 3'(cycle % INTERVAL);
  endfunction

  // operation that stands in for an idle slot, so the operand mux gains no input
  function automatic int slot_or_busy(int unit, int slot);
    if (slot_operation(unit, slot) >= 0) begin
      return slot_operation(unit, slot);
    end
    for (int other = 0; other < INTERVAL; other++) begin
      if (slot_operation(unit, other) >= 0) begin
        return slot_operation(unit, other);
      end
    end
    return -1;
  endfunction

  function automatic int first_scale(int unit);
    for (int slot = 0; slot < INTERVAL; slot++) begin
      if (slot_operation(unit, slot) >= 0 && OPERATION_SCALE[slot_operation(unit, slot)]) begin
        return slot_operation(unit, slot);
      end
    end
    return -1;
  endfunction

  // sat17((2 * product) >>> amount), the shift half of scale_by
  function automatic logic signed [16:0] shift_saturate(logic [31:0] product_bits, logic [4:0] amount);
    logic signed [32:0] doubled;
    logic signed [32:0] shifted_value;
    doubled = {product_bits, 1'b0};
    shifted_value = doubled >>> amount;
    if (shifted_value > 33'sd65535) begin
      return 17'sd65535;
    end
    if (shifted_value < -33'sd65536) begin
      return -17'sd65536;
    end
    return shifted_value[16:0];
  endfunction

  function automatic logic [15:0] saturate(logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'h7fff;
    end
    if (value < -34'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // sat16((value + 1) >>> 1), the rounding half
  function automatic logic [15:0] round_half(logic signed [20:0] value);
    logic signed [21:0] incremented;
    incremented = 22'(value) + 22'sd1;
    return saturate(34'(incremented >>> 1));
  endfunction

  function automatic logic [15:0] times_four(logic signed [11:0] sample);
    return 16'(signed'({sample, 2'b00}));
  endfunction

  function automatic logic [15:0] shift_amount(int base, logic signed [4:0] exponent);
    return 16'(base - int'(exponent));
  endfunction

  // held values
  // Each value's delay line is a packed register of its own taps, and held[][] only
  // reads them out. Written as one unpacked array, the line became a memory, which the
  // flow's synthesis and sign-off's RTL reading flattened into different words, so that
  // the sign-off RTL check could not pair its registers (run R07).
  logic [15:0] fresh [VALUES];
  logic [15:0] held [VALUES][TAPS_MAX];

  for (genvar value = 0; value < VALUES; value++) begin : delay_line
    localparam int DEPTH = value_depth(value);
    localparam int BOTTOM = value_bottom(value);
    localparam int TOP = value_top(value);
    localparam logic [15:0] FIXED = value_fixed(value);
    logic [DEPTH-1:0][TOP:BOTTOM] taps;

    always_ff @(posedge clk) begin
      if (phase == phase_of(value_ready(value) - 1)) begin
        taps[0] <= fresh[value][TOP:BOTTOM];
        for (int index = 1; index < DEPTH; index++) begin
          taps[index] <= taps[index - 1];
        end
      end
    end

    for (genvar index = 0; index < TAPS_MAX; index++) begin : read_out
      if (index < DEPTH) begin : tap
        assign held[value][index] = FIXED | (16'(taps[index]) << BOTTOM);
      end else begin : unused
        assign held[value][index] = '0;
      end
    end
  end

  // inputs
  assign fresh[V_Y1_RE] = y1_re;
  assign fresh[V_Y1_IM] = y1_im;
  assign fresh[V_Y2_RE] = y2_re;
  assign fresh[V_Y2_IM] = y2_im;
  assign fresh[V_H11_RE] = times_four(h11_re);
  assign fresh[V_H11_IM] = times_four(h11_im);
  assign fresh[V_H12_RE] = times_four(h12_re);
  assign fresh[V_H12_IM] = times_four(h12_im);
  assign fresh[V_H21_RE] = times_four(h21_re);
  assign fresh[V_H21_IM] = times_four(h21_im);
  assign fresh[V_H22_RE] = times_four(h22_re);
  assign fresh[V_H22_IM] = times_four(h22_im);
  assign fresh[V_R11] = r11;
  assign fresh[V_R22] = r22;
  assign fresh[V_R12_RE] = r12_re;
  assign fresh[V_R12_IM] = r12_im;

  // multiplier pool
  logic [31:0] product [MULTIPLIERS];
  logic signed [16:0] shifted [MULTIPLIERS];
  logic [15:0] scaled [MULTIPLIERS];

  for (genvar unit = 0; unit < MULTIPLIERS; unit++) begin : pool
    if (slot_or_busy(unit, 0) >= 0) begin : busy
      logic [15:0] left_choice [INTERVAL];
      logic [15:0] right_choice [INTERVAL];
      logic [15:0] left;
      logic [15:0] right;

      for (genvar slot = 0; slot < INTERVAL; slot++) begin : operands
        localparam int OPERATION = slot_or_busy(unit, slot);
        localparam int CYCLE = operation_cycle(OPERATION);
        localparam int LEFT = left_operand(OPERATION);
        localparam int RIGHT = right_operand(OPERATION);
        assign left_choice[slot] = held[LEFT][tap(LEFT, CYCLE)];
        assign right_choice[slot] = held[RIGHT][tap(RIGHT, CYCLE)];
      end

      always_comb begin
        left = left_choice[0];
        right = right_choice[0];
        for (int slot = 1; slot < INTERVAL; slot++) begin
          if (phase == 3'(slot)) begin
            left = left_choice[slot];
            right = right_choice[slot];
          end
        end
      end

      nsd_multiplier #(
        .A_WIDTH(16),
        .B_WIDTH(16),
        .SIGNED(1)
      ) multiplier (
        .clk(clk),
        .a(left),
        .b(right),
        .product(product[unit])
      );
    end

    // scale_by: barrel shift in its own stage, then round and saturate
    if (has_scale(unit)) begin : scale
      logic [4:0] amount_choice [INTERVAL];
      logic [4:0] amount;

      // The product seen in phase p was issued in phase p - 3.
      for (genvar slot = 0; slot < INTERVAL; slot++) begin : amounts
        localparam int ISSUED = slot_operation(unit, (slot + INTERVAL - PRODUCT_DELAY) % INTERVAL);
        localparam int OPERATION = ISSUED >= 0 && OPERATION_SCALE[ISSUED >= 0 ? ISSUED : 0] ? ISSUED : first_scale(unit);
        localparam int SHIFT = OPERATION_SHIFT[OPERATION];
        localparam int CYCLE = operation_cycle(OPERATION) + PRODUCT_DELAY;
        assign amount_choice[slot] = held[SHIFT][tap(SHIFT, CYCLE)][4:0];
      end

      always_comb begin
        amount = amount_choice[0];
        for (int slot = 1; slot < INTERVAL; slot++) begin
          if (phase == 3'(slot)) begin
            amount = amount_choice[slot];
          end
        end
      end

      // A register of the unit's own, for the same reason as the delay lines
      logic signed [16:0] shifted_q;

      always_ff @(posedge clk) begin
        shifted_q <= shift_saturate(product[unit], amount);
      end

      assign shifted[unit] = shifted_q;

      assign scaled[unit] = round_half(21'(shifted[unit]));
    end
  end

  for (genvar operation = 0; operation < OPERATIONS; operation++) begin : scale_result
    if (OPERATION_SCALE[operation]) begin : result
      assign fresh[OPERATION_RESULT[operation]] = scaled[operation_unit(operation)];
    end
  end

  // lower = sat16(second - rnd(sum, 9)), computed as floor((512 second + 255 - sum) / 512)
  for (genvar group = 0; group < LOWER_GROUPS; group++) begin : lower
    localparam int FIRST = LOWER_FIRST[group];
    localparam int CYCLE = operation_cycle(FIRST) + PRODUCT_DELAY;
    localparam int SECOND = LOWER_INPUT[group];
    logic signed [33:0] total;

    always_comb begin
      total = 34'(signed'({held[SECOND][tap(SECOND, CYCLE)], 9'd255}));
      for (int index = 0; index < 2; index++) begin
        if (OPERATION_NEGATE[FIRST + index]) begin
          total = total + 34'(signed'(product[operation_unit(FIRST + index)]));
        end else begin
          total = total - 34'(signed'(product[operation_unit(FIRST + index)]));
        end
      end
    end

    assign fresh[LOWER_RESULT[group]] = saturate(total >>> 9);
  end

  // d22 = max(1, r22 - (|l21|^2 >> 12)), computed as floor((4096 r22 + 4095 - |l21|^2) / 4096)
  localparam int POWER_CYCLE = operation_cycle(OP_POWER_RE) + PRODUCT_DELAY;
  logic signed [33:0] power_difference;
  logic signed [21:0] d22;

  assign power_difference = 34'({held[V_R22][tap(V_R22, POWER_CYCLE)], 12'hfff})
                          - 34'(product[operation_unit(OP_POWER_RE)])
                          - 34'(product[operation_unit(OP_POWER_IM)]);
  assign d22 = 22'(power_difference >>> 12);
  assign fresh[V_D22] = d22 < 22'sd1 ? 16'd1 : d22[15:0];

  // column norm
  localparam int NORM_CYCLE = operation_cycle(OP_NORM_0) + PRODUCT_DELAY;
  logic [32:0] norm;

  always_ff @(posedge clk) begin
    norm <= 33'(product[operation_unit(OP_NORM_0)])
          + 33'(product[operation_unit(OP_NORM_1)])
          + 33'(product[operation_unit(OP_NORM_2)])
          + 33'(product[operation_unit(OP_NORM_3)]);
  end

  // reciprocal square roots
  logic [13:0] mantissa_a;
  logic [13:0] mantissa_b;
  logic [13:0] mantissa_g;
  logic signed [4:0] exponent_a;
  logic signed [4:0] exponent_b;
  logic signed [4:0] exponent_g;
  logic [14:0] root_g;

  nsd_rsqrt #(
    .WIDTH(16),
    .START_PHASE(value_ready(V_R11) % INTERVAL),
    .ROOT(0)
  ) rsqrt_a (
    .clk(clk),
    .phase(phase),
    .value(held[V_R11][0]),
    .mantissa(mantissa_a),
    .exponent(exponent_a),
    .root()
  );

  nsd_rsqrt #(
    .WIDTH(16),
    .START_PHASE(value_ready(V_D22) % INTERVAL),
    .ROOT(0)
  ) rsqrt_b (
    .clk(clk),
    .phase(phase),
    .value(held[V_D22][0]),
    .mantissa(mantissa_b),
    .exponent(exponent_b),
    .root()
  );

  nsd_rsqrt #(
    .WIDTH(33),
    .START_PHASE((NORM_CYCLE + 1) % INTERVAL),
    .ROOT(1)
  ) rsqrt_g (
    .clk(clk),
    .phase(phase),
    .value(norm),
    .mantissa(mantissa_g),
    .exponent(exponent_g),
    .root(root_g)
  );

  assign fresh[V_RA] = 16'(mantissa_a);
  assign fresh[V_RA_NEGATIVE] = -16'(mantissa_a);
  assign fresh[V_SHIFT_L21] = shift_amount(23, exponent_a);
  assign fresh[V_SHIFT_TOP] = shift_amount(26, exponent_a);
  assign fresh[V_RB] = 16'(mantissa_b);
  assign fresh[V_SHIFT_BOTTOM] = shift_amount(26, exponent_b);
  assign fresh[V_RG] = 16'(mantissa_g);
  assign fresh[V_SHIFT_Q] = shift_amount(15, exponent_g);
  assign fresh[V_SHIFT_ROOT] = shift_amount(1, -exponent_g);

  // r11 = sat16(rnd(root, eg)), the root taken as a product of 2 * root
  localparam int ROOT_CYCLE = NORM_CYCLE + 1 + 11;
  logic signed [16:0] root_shifted;

  always_ff @(posedge clk) begin
    root_shifted <= shift_saturate({16'd0, root_g, 1'b0}, held[V_SHIFT_ROOT][tap(V_SHIFT_ROOT, ROOT_CYCLE)][4:0]);
  end

  assign fresh[V_OUT_R11] = round_half(21'(root_shifted));

  // sums of four products, rounded at 15
  for (genvar group = 0; group < PRODUCT_GROUPS; group++) begin : product_sum
    localparam int FIRST = PRODUCT_FIRST[group];
    logic signed [33:0] total;
    logic signed [19:0] total_high;

    always_comb begin
      total = '0;
      for (int index = 0; index < 4; index++) begin
        if (OPERATION_NEGATE[FIRST + index]) begin
          total = total - 34'(signed'(product[operation_unit(FIRST + index)]));
        end else begin
          total = total + 34'(signed'(product[operation_unit(FIRST + index)]));
        end
      end
    end

    always_ff @(posedge clk) begin
      total_high <= total[33:14];
    end

    assign fresh[PRODUCT_RESULT[group]] = round_half(21'(total_high));
  end

  // carriers in flight and outputs
  localparam int OUTPUT_CYCLE = WQR_LATENCY - 1;
  localparam int CARRIER_TAPS = (OUTPUT_CYCLE - 1) / INTERVAL + 1;
  logic [CARRIER_TAPS-1:0] carrier;
  logic leaving;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier <= '0;
    end else if (phase == 3'd0) begin
      carrier <= CARRIER_TAPS'({carrier, in_valid});
    end
  end

  assign leaving = phase == phase_of(OUTPUT_CYCLE) && carrier[CARRIER_TAPS - 1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= leaving;
    end
  end

  always_ff @(posedge clk) begin
    if (leaving) begin
      q_r11 <= held[V_OUT_R11][tap(V_OUT_R11, OUTPUT_CYCLE)];
      q_r12_re <= held[V_OUT_R12_RE][tap(V_OUT_R12_RE, OUTPUT_CYCLE)];
      q_r12_im <= held[V_OUT_R12_IM][tap(V_OUT_R12_IM, OUTPUT_CYCLE)];
      q_r22_re <= held[V_OUT_R22_RE][tap(V_OUT_R22_RE, OUTPUT_CYCLE)];
      q_r22_im <= held[V_OUT_R22_IM][tap(V_OUT_R22_IM, OUTPUT_CYCLE)];
      q_z1_re <= held[V_OUT_Z1_RE][tap(V_OUT_Z1_RE, OUTPUT_CYCLE)];
      q_z1_im <= held[V_OUT_Z1_IM][tap(V_OUT_Z1_IM, OUTPUT_CYCLE)];
      q_z2_re <= held[V_OUT_Z2_RE][tap(V_OUT_Z2_RE, OUTPUT_CYCLE)];
      q_z2_im <= held[V_OUT_Z2_IM][tap(V_OUT_Z2_IM, OUTPUT_CYCLE)];
    end
  end

endmodule
