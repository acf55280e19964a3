// Two-stage multiplier: operand registers, then two half products, then their sum
// (three clocks from a and b to product).
module nsd_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter bit SIGNED = 1
) (
  input  logic clk,
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

  logic [A_WIDTH-1:0] a_held;
  logic [B_WIDTH-1:0] b_held;

  always_ff @(posedge clk) begin
    a_held <= a;
    b_held <= b;
  end

  // half products
  // The multiply is split on b so that each stage holds about half of the work: the
  // partial-product trees in the first, one carry-propagate add in the second.
  // Each half product is held only as wide as the sum can use, so that no register bit
  // is a constant or a copy of the sign. The low half is extended where it is added.
  localparam int LOW_PRODUCT_WIDTH = A_WIDTH + LOW_WIDTH;
  localparam int HIGH_PRODUCT_WIDTH = A_WIDTH + HIGH_WIDTH;

  logic [LOW_PRODUCT_WIDTH-1:0] low_product;
  logic [HIGH_PRODUCT_WIDTH-1:0] high_product;
  logic low_negative;
  logic signed [A_WIDTH:0] a_extended;
  logic signed [HIGH_WIDTH:0] b_high;
  logic signed [LOW_WIDTH:0] b_low;

  assign a_extended = SIGNED ? {a_held[A_WIDTH-1], a_held} : {1'b0, a_held};
  assign b_high = SIGNED ? {b_held[B_WIDTH-1], b_held[B_WIDTH-1:LOW_WIDTH]} : {1'b0, b_held[B_WIDTH-1:LOW_WIDTH]};
  assign b_low = {1'b0, b_held[LOW_WIDTH-1:0]};

  always_ff @(posedge clk) begin
    low_product <= LOW_PRODUCT_WIDTH'(a_extended * b_low);
    high_product <= HIGH_PRODUCT_WIDTH'(a_extended * b_high);
  end

  // sum
  assign low_negative = SIGNED && low_product[LOW_PRODUCT_WIDTH-1];

  always_ff @(posedge clk) begin
    product <= {high_product, LOW_WIDTH'(0)} + {{HIGH_WIDTH{low_negative}}, low_product};
  end

endmodule
