// Reciprocal square root of an unsigned value: seed table and one Newton step on one shared multiplier.
// The value is normalised by an even shift to a 16-bit top, whose upper six bits address the seed
// and seed-squared tables. The Newton step takes two products and the optional root a third, all on
// one unsigned multiplier at three distinct phases, so a new value can start every six cycles.
// With the value valid in cycle S (phase START_PHASE), mantissa and exponent are valid in cycle S+7
// and root in cycle S+11.
module nsd_rsqrt
  import nsd_schedule_pkg::*;
#(
  parameter int WIDTH = 16,
  parameter int START_PHASE = 0,
  parameter bit ROOT = 0
) (
  input  logic clk,
  input  logic [2:0] phase,
  input  logic [WIDTH-1:0] value,
  output logic [13:0] mantissa,
  output logic signed [4:0] exponent,
  output logic [14:0] root
);

  localparam int PAIRS = (WIDTH + 1) / 2;
  localparam logic [2:0] NEWTON_PHASE = 3'((START_PHASE + 4) % INTERVAL);
  localparam logic [2:0] ROOT_PHASE = 3'((START_PHASE + 2) % INTERVAL);
  localparam logic [2:0] RESULT_PHASE = 3'((START_PHASE + 1) % INTERVAL);

  // normalise by an even shift
  logic [2*PAIRS-1:0] padded;
  logic [2*PAIRS+13:0] extended;
  logic [4:0] pair;
  logic [15:0] top_next;

  always_comb begin
    padded = (2*PAIRS)'(value);
    padded[0] = padded[0] | (value == '0);
    pair = '0;
    for (int index = 0; index < PAIRS; index++) begin
      if (padded[2*index +: 2] != 2'b00) begin
        pair = 5'(index);
      end
    end
    extended = {padded, 14'b0};
    top_next = 16'(extended >> (2 * pair));
  end

  // The pair index is held rather than the exponent 15 - pair. For a 16-bit value the
  // exponent lies in 8 to 15, and its two top bits would be constant registers.
  localparam int PAIR_BITS = $clog2(PAIRS);

  logic [15:0] top;
  logic [15:0] top_late;
  logic [PAIR_BITS-1:0] pair_early;
  logic [PAIR_BITS-1:0] pair_result;

  always_ff @(posedge clk) begin
    if (phase == 3'(START_PHASE)) begin
      top <= top_next;
      pair_early <= PAIR_BITS'(pair);
    end
  end

  always_ff @(posedge clk) begin
    if (phase == RESULT_PHASE) begin
      pair_result <= pair_early;
    end
  end

  assign exponent = 5'sd15 - 5'(pair_result);

  // table lookups
  logic [5:0] index_top;
  logic [13:0] seed;
  logic [14:0] square;

  assign index_top = top[15:10] - 6'd16;
  assign seed = RSQRT_SEED[index_top];
  assign square = RSQRT_SQUARE[index_top];

  // shared multiplier
  logic [15:0] operand_a;
  logic [14:0] operand_b;
  logic [30:0] product;
  logic [15:0] half;
  logic [13:0] mantissa_held;

  // half = (3 * 2^29 - product) >> 15, written as a 16-bit subtract with the sticky bits as borrow
  assign half = 16'd49152 - product[30:15] - 16'(product[14:0] != '0);

  // top * square unless the Newton or root phase takes the multiplier
  always_comb begin
    operand_a = top;
    operand_b = square;
    if (phase == NEWTON_PHASE) begin
      operand_a = half;
      operand_b = 15'(seed);
    end
    if (ROOT && phase == ROOT_PHASE) begin
      operand_a = top_late;
      operand_b = 15'(mantissa_held);
    end
  end

  nsd_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(15),
    .SIGNED(0)
  ) multiplier (
    .clk(clk),
    .a(operand_a),
    .b(operand_b),
    .product(product)
  );

  // Newton result, rounded at 15
  assign mantissa = 14'((product[28:14] + 16'd1) >> 1);

  // root = top * mantissa >> 14, the third product
  if (ROOT) begin : root_step
    always_ff @(posedge clk) begin
      if (phase == 3'(START_PHASE)) begin
        top_late <= top;
      end
      if (phase == RESULT_PHASE) begin
        mantissa_held <= mantissa;
      end
    end
    assign root = product[28:14];
  end else begin : no_root
    assign top_late = '0;
    assign mantissa_held = '0;
    assign root = '0;
  end

endmodule
