// Sum of signed products in carry-save form, with the multipliers already Booth recoded.
//
// Computes sum + carry = ADDEND + sum over t of (-1)^negate[t] a[t] b[t], modulo 2^WIDTH, where each b[t] is
// given as the one, two and sign selects of its radix-4 digits (booth_recode). The rows are built as in mul_csa,
// but there is no variable addend row, so two 16-bit terms take 19 rows and a Wallace tree of six levels.
// A caller that registers the digits takes the recoding and its fanout out of the multiplier's stage.
module booth_csa #(
  parameter int TERMS = 1,
  parameter int A_WIDTH = 16,
  parameter int DIGITS = 8,
  parameter int WIDTH = 33,
  parameter logic [WIDTH-1:0] ADDEND = '0
) (
  input  logic [TERMS-1:0][A_WIDTH-1:0] a,
  input  logic [TERMS-1:0][DIGITS-1:0] one,
  input  logic [TERMS-1:0][DIGITS-1:0] two,
  input  logic [TERMS-1:0][DIGITS-1:0] sign,
  input  logic [TERMS-1:0] negate,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam int FIELD = A_WIDTH + 1;
  localparam int ROWS = TERMS * DIGITS + TERMS + 1;

  function automatic int rows_after(input int count);
    rows_after = 2 * (count / 3) + count % 3;
  endfunction

  function automatic int tree_levels(input int count);
    int rows;
    tree_levels = 0;
    rows = count;
    while (rows > 2) begin
      rows = rows_after(rows);
      tree_levels++;
    end
  endfunction

  function automatic int rows_at(input int level);
    rows_at = ROWS;
    for (int i = 0; i < level; i++) begin
      rows_at = rows_after(rows_at);
    end
  endfunction

  // Sign-extension constant of every row, plus the fixed addend
  function automatic logic [WIDTH-1:0] row_constant();
    logic [WIDTH-1:0] total;
    total = ADDEND;
    for (int t = 0; t < TERMS; t++) begin
      for (int k = 0; k < DIGITS; k++) begin
        if (FIELD - 1 + 2 * k < WIDTH) begin
          total = total - (WIDTH'(1) << (FIELD - 1 + 2 * k));
        end
      end
    end
    row_constant = total;
  endfunction

  localparam int LEVELS = tree_levels(ROWS);

  logic [WIDTH-1:0] rows [0:ROWS-1];

  // Partial-product rows
  for (genvar t = 0; t < TERMS; t++) begin : g_term
    logic [DIGITS-1:0] row_negative;

    for (genvar k = 0; k < DIGITS; k++) begin : g_digit
      logic [FIELD-1:0] chosen;
      logic [FIELD-1:0] field;

      assign row_negative[k] = sign[t][k] ^ negate[t];
      assign chosen = ({FIELD{one[t][k]}} & {a[t][A_WIDTH-1], a[t]}) | ({FIELD{two[t][k]}} & {a[t], 1'b0});
      assign field = (chosen ^ {FIELD{row_negative[k]}}) ^ {1'b1, {(FIELD - 1){1'b0}}};

      // The previous row's +1 rides in the two free bits below this field.
      if (k == 0) begin : g_first
        assign rows[t*DIGITS+k] = WIDTH'(field);
      end else begin : g_next
        assign rows[t*DIGITS+k] = (WIDTH'(field) << (2 * k)) | (WIDTH'(row_negative[k-1]) << (2 * k - 2));
      end
    end

    // Last digit's +1
    if (2 * DIGITS - 2 < WIDTH) begin : g_last_fits
      assign rows[TERMS*DIGITS+t] = WIDTH'(row_negative[DIGITS-1]) << (2 * DIGITS - 2);
    end else begin : g_last_drops
      assign rows[TERMS*DIGITS+t] = '0;
    end
  end

  assign rows[ROWS-1] = row_constant();

  // Wallace tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = rows_after(COUNT);
    logic [WIDTH-1:0] level_in [0:COUNT-1];
    logic [WIDTH-1:0] level_out [0:NEXT-1];

    for (genvar r = 0; r < COUNT; r++) begin : g_in
      if (level == 0) begin : g_rows
        assign level_in[r] = rows[r];
      end else begin : g_previous
        assign level_in[r] = g_level[level-1].level_out[r];
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_counter
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      assign x = level_in[3*g];
      assign y = level_in[3*g+1];
      assign z = level_in[3*g+2];
      assign level_out[2*g] = x ^ y ^ z;
      assign level_out[2*g+1] = {(x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]), 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign level_out[r-GROUPS] = level_in[r];
    end
  end

  assign sum = g_level[LEVELS-1].level_out[0];
  assign carry = g_level[LEVELS-1].level_out[1];

endmodule
