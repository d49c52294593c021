// One tone lane: equalizer, prefetch FIFO and the derotate-slice back end.
//
// The front end equalizes each tone as it arrives (Z = Y conj(H) / P_H in Q12, through a normalized
// reciprocal of P_H) and queues it in a FIFO of FIFO_DEPTH tones. A tone's tag and modulation go into its
// slot when it is accepted and its Z when it leaves the equalizer, so the tag never rides through the
// divider. The back end pops the head with its RU phasor and returns the decision, the error and its power
// a fixed number of cycles later. Unused tones (kind 2) carry P_Y in place of Z, and pass tones keep order.
module tone_lane #(
  parameter int TAGW = 24
) (
  input  logic clk,
  input  logic rst,
  input  logic fe_valid,
  output logic fe_ready,
  input  logic [31:0] fe_y,
  input  logic [31:0] fe_h,
  input  logic [3:0] fe_mod,
  input  logic [1:0] fe_kind,
  input  logic [TAGW-1:0] fe_tag,
  output logic hd_valid,
  output logic [TAGW-1:0] hd_tag,
  input  logic be_go,
  input  logic [31:0] be_phasor,
  output logic out_valid,
  output logic [TAGW-1:0] out_tag,
  output logic [1:0] out_kind,
  output logic out_zero,
  output logic [11:0] out_e_i,
  output logic [11:0] out_e_q,
  output logic [7:0] out_d_i,
  output logic [7:0] out_d_q,
  output logic [23:0] out_e_pow,
  output logic [31:0] out_y_pow
);

  import evm_pkg::*;

  localparam int FIFO_DEPTH = 40;
  localparam int DIV_STAGES = 8;
  localparam int EQ_LATENCY = 4 + DIV_STAGES + 2;
  localparam int BACK_LATENCY = 6;
  localparam int DIV_LAST = 2 + DIV_STAGES;
  localparam int SIDE_WIDTH = TAGW + 4;

  // FIFO codes: kind 0, 1 and 2, and 3 for a kind-1 tone with P_H = 0
  localparam logic [1:0] CODE_PASS = 2'd0;
  localparam logic [1:0] CODE_SLICE = 2'd1;
  localparam logic [1:0] CODE_POWER = 2'd2;
  localparam logic [1:0] CODE_ZERO = 2'd3;

  logic accept;
  logic pop;
  logic z_write;
  logic [33:0] z_entry;

  assign accept = fe_valid & fe_ready;

  // Equalizer

  logic [EQ_LATENCY-1:1] eq_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      eq_valid_q <= '0;
    end else begin
      eq_valid_q <= {eq_valid_q[EQ_LATENCY-2:1], accept};
    end
  end

  // Stage 0: input registers. Unused tones take Y in place of H, so both P_H and the real part of N
  // become P_Y.
  logic [31:0] y_q;
  logic [31:0] h_q;
  logic [1:0] kind_in_q;

  always_ff @(posedge clk) begin
    y_q <= fe_y;
    h_q <= fe_kind == 2'd2 ? fe_y : fe_h;
    kind_in_q <= fe_kind;
  end

  // Stage 1: carry-save P_H and N = Y conj(H), coarse bit length of H
  logic [31:0] power_sum;
  logic [31:0] power_carry;
  logic [32:0] real_sum;
  logic [32:0] real_carry;
  logic [32:0] imag_sum;
  logic [32:0] imag_carry;
  logic [14:0] ones;
  logic [3:0] coarse;

  mul_csa #(
    .TERMS(2),
    .A_WIDTH(16),
    .B_WIDTH(16),
    .B_SIGNED(1'b1),
    .WIDTH(32)
  ) u_power (
    .a({h_q[31:16], h_q[15:0]}),
    .b({h_q[31:16], h_q[15:0]}),
    .negate(2'b00),
    .addend('0),
    .sum(power_sum),
    .carry(power_carry)
  );

  mul_csa #(
    .TERMS(2),
    .A_WIDTH(16),
    .B_WIDTH(16),
    .B_SIGNED(1'b1),
    .WIDTH(33)
  ) u_real (
    .a({y_q[31:16], y_q[15:0]}),
    .b({h_q[31:16], h_q[15:0]}),
    .negate(2'b00),
    .addend('0),
    .sum(real_sum),
    .carry(real_carry)
  );

  mul_csa #(
    .TERMS(2),
    .A_WIDTH(16),
    .B_WIDTH(16),
    .B_SIGNED(1'b1),
    .WIDTH(33)
  ) u_imag (
    .a({y_q[15:0], y_q[31:16]}),
    .b({h_q[31:16], h_q[15:0]}),
    .negate(2'b10),
    .addend('0),
    .sum(imag_sum),
    .carry(imag_carry)
  );

  // The ones' complements give the larger magnitude's bit length k or k - 1, so P_H has 2k - 1 to 2k + 3
  // bits and stage 3 only has to look at five positions after a shift by 2k.
  assign ones = (h_q[14:0] ^ {15{h_q[15]}}) | (h_q[30:16] ^ {15{h_q[31]}});

  always_comb begin
    coarse = 4'd1;
    for (int i = 1; i < 15; i++) begin
      if (ones[i]) begin
        coarse = 4'(i + 1);
      end
    end
  end

  logic [31:0] power_sum_q;
  logic [31:0] power_carry_q;
  logic [32:0] real_sum_q;
  logic [32:0] real_carry_q;
  logic [32:0] imag_sum_q;
  logic [32:0] imag_carry_q;
  logic [3:0] coarse_q [1:2];
  logic [1:0] kind_q [1:2];

  always_ff @(posedge clk) begin
    power_sum_q <= power_sum;
    power_carry_q <= power_carry;
    real_sum_q <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q <= imag_sum;
    imag_carry_q <= imag_carry;
    coarse_q[1] <= coarse;
    coarse_q[2] <= coarse_q[1];
    kind_q[1] <= kind_in_q;
    kind_q[2] <= kind_q[1];
  end

  // Stage 2: carry-propagate adds
  logic [31:0] power_q;
  logic [65:0] product_q [2:DIV_LAST+1];

  always_ff @(posedge clk) begin
    power_q <= power_sum_q + power_carry_q;
    product_q[2] <= {imag_sum_q + imag_carry_q, real_sum_q + real_carry_q};
  end

  // Stage 3: normalize P_H to M in [2^15, 2^16), b = bitlen(P_H)
  logic [48:0] coarse_shifted;
  logic [19:0] window;
  logic [2:0] fine;
  logic [15:0] normalized;
  logic [5:0] length;
  logic power_zero;
  logic [1:0] code;

  assign coarse_shifted = {power_q, 17'b0} >> {coarse_q[2], 1'b0};
  assign window = coarse_shifted[19:0];
  assign power_zero = window[19:15] == 5'b0;

  function automatic logic [2:0] leading(input logic [3:0] top);
    if (top[3]) begin
      leading = 3'd4;
    end else if (top[2]) begin
      leading = 3'd3;
    end else if (top[1]) begin
      leading = 3'd2;
    end else if (top[0]) begin
      leading = 3'd1;
    end else begin
      leading = 3'd0;
    end
  endfunction

  assign fine = leading(window[19:16]);
  assign normalized = 16'(window >> fine);
  assign length = {1'b0, coarse_q[2], 1'b0} - 6'd1 + {3'b0, fine};

  always_comb begin
    case (kind_q[2])
      2'd1: code = power_zero ? CODE_ZERO : CODE_SLICE;
      2'd2: code = CODE_POWER;
      default: code = CODE_PASS;
    endcase
  end

  logic [15:0] divisor_q;
  logic [5:0] length_q [3:DIV_LAST+1];
  logic [1:0] code_q [3:DIV_LAST+2];

  always_ff @(posedge clk) begin
    divisor_q <= normalized;
    length_q[3] <= length;
    code_q[3] <= code;
    for (int i = 3; i <= DIV_LAST + 1; i++) begin
      product_q[i] <= product_q[i-1];
    end
    for (int i = 4; i <= DIV_LAST + 1; i++) begin
      length_q[i] <= length_q[i-1];
    end
    for (int i = 4; i <= DIV_LAST + 2; i++) begin
      code_q[i] <= code_q[i-1];
    end
  end

  // Stages 4 to 11: R = floor((2^31 - 1) / M)
  logic [15:1] reciprocal_early;
  logic [15:0] reciprocal;

  recip_div #(
    .NUMERATOR_BITS(31)
  ) u_recip (
    .clk(clk),
    .divisor(divisor_q),
    .quotient_early(reciprocal_early),
    .quotient(reciprocal)
  );

  // Stage 11 also multiplies N by the upper 15 bits of R, with half the rounding constant 2^(b+2).
  logic [47:0] round_half;
  logic [47:0] scale_sum_i;
  logic [47:0] scale_carry_i;
  logic [47:0] scale_sum_q;
  logic [47:0] scale_carry_q;

  assign round_half = 48'(1) << (length_q[DIV_LAST] + 6'd1);

  mul_csa #(
    .TERMS(1),
    .A_WIDTH(33),
    .B_WIDTH(15),
    .B_SIGNED(1'b0),
    .WIDTH(48)
  ) u_scale_i (
    .a(product_q[DIV_LAST][32:0]),
    .b(reciprocal_early),
    .negate(1'b0),
    .addend(round_half),
    .sum(scale_sum_i),
    .carry(scale_carry_i)
  );

  mul_csa #(
    .TERMS(1),
    .A_WIDTH(33),
    .B_WIDTH(15),
    .B_SIGNED(1'b0),
    .WIDTH(48)
  ) u_scale_q (
    .a(product_q[DIV_LAST][65:33]),
    .b(reciprocal_early),
    .negate(1'b0),
    .addend(round_half),
    .sum(scale_sum_q),
    .carry(scale_carry_q)
  );

  logic [47:0] scale_sum_i_q;
  logic [47:0] scale_carry_i_q;
  logic [47:0] scale_sum_q_q;
  logic [47:0] scale_carry_q_q;

  always_ff @(posedge clk) begin
    scale_sum_i_q <= scale_sum_i;
    scale_carry_i_q <= scale_carry_i;
    scale_sum_q_q <= scale_sum_q;
    scale_carry_q_q <= scale_carry_q;
  end

  // Stage 12: add the last quotient bit, N R + 2^(b+2) in 49 bits
  logic [48:0] scaled_i;
  logic [48:0] scaled_q;
  logic [48:0] scaled_i_q;
  logic [48:0] scaled_q_q;
  logic [5:0] shift_q;

  function automatic logic [48:0] add_three(input logic [47:0] sum, input logic [47:0] carry, input logic [48:0] third);
    logic [48:0] first;
    logic [48:0] second;
    logic [48:0] partial;
    logic [48:0] carried;
    first = {sum, 1'b0};
    second = {carry, 1'b0};
    partial = first ^ second ^ third;
    carried = {(first[47:0] & second[47:0]) | (first[47:0] & third[47:0]) | (second[47:0] & third[47:0]), 1'b0};
    add_three = partial + carried;
  endfunction

  logic [31:0] power_hold_q;

  assign scaled_i = add_three(scale_sum_i_q, scale_carry_i_q, {49{reciprocal[0]}} & 49'(signed'(product_q[DIV_LAST+1][32:0])));
  assign scaled_q = add_three(scale_sum_q_q, scale_carry_q_q, {49{reciprocal[0]}} & 49'(signed'(product_q[DIV_LAST+1][65:33])));

  always_ff @(posedge clk) begin
    scaled_i_q <= scaled_i;
    scaled_q_q <= scaled_q;
    power_hold_q <= product_q[DIV_LAST+1][31:0];
    shift_q <= length_q[DIV_LAST+1] + 6'd3;
  end

  // Stage 13: shift right by b + 3 and saturate to 16 bits, into the FIFO
  // The overflow test runs beside the shifter: every bit from shift + 15 up must equal the sign.
  function automatic logic [15:0] shift_saturate(input logic [48:0] value, input logic [5:0] shift);
    logic [48:0] shifted;
    logic [48:0] upper;
    logic overflow;
    shifted = signed'(value) >>> shift;
    for (int i = 0; i < 49; i++) begin
      upper[i] = i >= 15 && 32'(shift) <= i - 15;
    end
    overflow = |((value ^ {49{value[48]}}) & upper);
    if (overflow) begin
      shift_saturate = value[48] ? 16'h8000 : 16'h7fff;
    end else begin
      shift_saturate = shifted[15:0];
    end
  endfunction

  logic [15:0] equalized_i;
  logic [15:0] equalized_q;

  assign equalized_i = shift_saturate(scaled_i_q, shift_q);
  assign equalized_q = shift_saturate(scaled_q_q, shift_q);
  assign z_write = eq_valid_q[EQ_LATENCY-1];

  always_comb begin
    if (code_q[DIV_LAST+2] == CODE_POWER) begin
      z_entry = {CODE_POWER, power_hold_q};
    end else begin
      z_entry = {code_q[DIV_LAST+2], equalized_q, equalized_i};
    end
  end

  // FIFO

  logic [SIDE_WIDTH-1:0] side_mem [0:FIFO_DEPTH-1];
  logic [33:0] data_mem [0:FIFO_DEPTH-1];
  logic [FIFO_DEPTH-1:0] write_slot;
  logic [FIFO_DEPTH-1:0] z_slot;
  logic [FIFO_DEPTH-1:0] read_slot;
  logic [FIFO_DEPTH-1:0] next_slot;
  logic [5:0] reserved;
  logic [5:0] complete;
  logic [SIDE_WIDTH-1:0] side_entry;
  logic [SIDE_WIDTH-1:0] head_side;
  logic [33:0] head_data;
  logic [SIDE_WIDTH-1:0] side_read;
  logic [33:0] data_read;

  assign side_entry = {fe_tag, fe_mod};
  assign pop = be_go & hd_valid;
  assign next_slot = {read_slot[FIFO_DEPTH-2:0], read_slot[FIFO_DEPTH-1]};

  always_ff @(posedge clk) begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (accept && write_slot[i]) begin
        side_mem[i] <= side_entry;
      end
      if (z_write && z_slot[i]) begin
        data_mem[i] <= z_entry;
      end
    end
  end

  // Slot pointers and counts
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= FIFO_DEPTH'(1);
      z_slot <= FIFO_DEPTH'(1);
      read_slot <= FIFO_DEPTH'(1);
      reserved <= '0;
      complete <= '0;
    end else begin
      if (accept) begin
        write_slot <= {write_slot[FIFO_DEPTH-2:0], write_slot[FIFO_DEPTH-1]};
      end
      if (z_write) begin
        z_slot <= {z_slot[FIFO_DEPTH-2:0], z_slot[FIFO_DEPTH-1]};
      end
      if (pop) begin
        read_slot <= next_slot;
      end
      reserved <= reserved + 6'(accept) - 6'(pop);
      complete <= complete + 6'(z_write) - 6'(pop);
    end
  end

  // Head register, always equal to the slot at read_slot
  always_comb begin
    side_read = '0;
    data_read = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      side_read = side_read | ({SIDE_WIDTH{next_slot[i]}} & side_mem[i]);
      data_read = data_read | ({34{next_slot[i]}} & data_mem[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (accept && reserved == 6'd1) begin
        head_side <= side_entry;
      end else begin
        head_side <= side_read;
      end
      if (z_write && complete == 6'd1) begin
        head_data <= z_entry;
      end else begin
        head_data <= data_read;
      end
    end else begin
      if (accept && reserved == 6'd0) begin
        head_side <= side_entry;
      end
      if (z_write && complete == 6'd0) begin
        head_data <= z_entry;
      end
    end
  end

  assign fe_ready = ~rst & (reserved != 6'(FIFO_DEPTH));
  assign hd_valid = complete != 6'd0;
  assign hd_tag = head_side[SIDE_WIDTH-1:4];

  // Back end

  logic [BACK_LATENCY:1] back_valid_q;
  logic [TAGW-1:0] back_tag_q [1:BACK_LATENCY];
  logic [1:0] back_code_q [1:BACK_LATENCY];
  logic [31:0] power_pass_q [1:BACK_LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      back_valid_q <= '0;
    end else begin
      back_valid_q <= {back_valid_q[BACK_LATENCY-1:1], pop};
    end
  end

  always_ff @(posedge clk) begin
    back_tag_q[1] <= head_side[SIDE_WIDTH-1:4];
    back_code_q[1] <= head_data[33:32];
    power_pass_q[1] <= head_data[31:0];
    for (int i = 2; i <= BACK_LATENCY; i++) begin
      back_tag_q[i] <= back_tag_q[i-1];
      back_code_q[i] <= back_code_q[i-1];
      power_pass_q[i] <= power_pass_q[i-1];
    end
  end

  // Stage 1: carry-save W = Z conj(F) + 2^13
  logic [32:0] rotate_real_sum;
  logic [32:0] rotate_real_carry;
  logic [32:0] rotate_imag_sum;
  logic [32:0] rotate_imag_carry;

  mul_csa #(
    .TERMS(2),
    .A_WIDTH(16),
    .B_WIDTH(16),
    .B_SIGNED(1'b1),
    .WIDTH(33),
    .ADDEND(33'd8192)
  ) u_rotate_real (
    .a({be_phasor[31:16], be_phasor[15:0]}),
    .b({head_data[31:16], head_data[15:0]}),
    .negate(2'b00),
    .addend('0),
    .sum(rotate_real_sum),
    .carry(rotate_real_carry)
  );

  mul_csa #(
    .TERMS(2),
    .A_WIDTH(16),
    .B_WIDTH(16),
    .B_SIGNED(1'b1),
    .WIDTH(33),
    .ADDEND(33'd8192)
  ) u_rotate_imag (
    .a({be_phasor[31:16], be_phasor[15:0]}),
    .b({head_data[15:0], head_data[31:16]}),
    .negate(2'b10),
    .addend('0),
    .sum(rotate_imag_sum),
    .carry(rotate_imag_carry)
  );

  logic [32:0] rotate_real_sum_q;
  logic [32:0] rotate_real_carry_q;
  logic [32:0] rotate_imag_sum_q;
  logic [32:0] rotate_imag_carry_q;
  logic [3:0] mod_q [1:2];

  always_ff @(posedge clk) begin
    rotate_real_sum_q <= rotate_real_sum;
    rotate_real_carry_q <= rotate_real_carry;
    rotate_imag_sum_q <= rotate_imag_sum;
    rotate_imag_carry_q <= rotate_imag_carry;
    mod_q[1] <= head_side[3:0];
    mod_q[2] <= mod_q[1];
  end

  // Stage 2: W = sat16(rnd(., 14)), grid gain
  function automatic logic [15:0] round14_sat16(input logic [32:0] value);
    if (value[32:29] == 4'b0000 || value[32:29] == 4'b1111) begin
      round14_sat16 = value[29:14];
    end else begin
      round14_sat16 = value[32] ? 16'h8000 : 16'h7fff;
    end
  endfunction

  logic [15:0] derotated_i_q;
  logic [15:0] derotated_q_q;
  logic [15:0] gain_q;

  always_ff @(posedge clk) begin
    derotated_i_q <= round14_sat16(rotate_real_sum_q + rotate_real_carry_q);
    derotated_q_q <= round14_sat16(rotate_imag_sum_q + rotate_imag_carry_q);
    gain_q <= grid_gain(mod_q[1]);
  end

  // Stage 3: carry-save u = W G + 2^13, slicer limits
  logic [31:0] grid_real_sum;
  logic [31:0] grid_real_carry;
  logic [31:0] grid_imag_sum;
  logic [31:0] grid_imag_carry;

  mul_csa #(
    .TERMS(1),
    .A_WIDTH(17),
    .B_WIDTH(16),
    .B_SIGNED(1'b1),
    .WIDTH(32),
    .ADDEND(32'd8192)
  ) u_grid_real (
    .a({1'b0, gain_q}),
    .b(derotated_i_q),
    .negate(1'b0),
    .addend('0),
    .sum(grid_real_sum),
    .carry(grid_real_carry)
  );

  mul_csa #(
    .TERMS(1),
    .A_WIDTH(17),
    .B_WIDTH(16),
    .B_SIGNED(1'b1),
    .WIDTH(32),
    .ADDEND(32'd8192)
  ) u_grid_imag (
    .a({1'b0, gain_q}),
    .b(derotated_q_q),
    .negate(1'b0),
    .addend('0),
    .sum(grid_imag_sum),
    .carry(grid_imag_carry)
  );

  logic [31:0] grid_real_sum_q;
  logic [31:0] grid_real_carry_q;
  logic [31:0] grid_imag_sum_q;
  logic [31:0] grid_imag_carry_q;
  logic [6:0] grid_edge;
  logic [5:0] edge_q;
  logic bpsk_q;

  assign grid_edge = grid_max(mod_q[2]);

  always_ff @(posedge clk) begin
    grid_real_sum_q <= grid_real_sum;
    grid_real_carry_q <= grid_real_carry;
    grid_imag_sum_q <= grid_imag_sum;
    grid_imag_carry_q <= grid_imag_carry;
    edge_q <= grid_edge[5:0];
    bpsk_q <= mod_q[2] == 4'd0 || mod_q[2] >= 4'd7;
  end

  // Stage 4: slice and error. The three sums are u, u - 256 (L - 1) and u + 256 (L - 1) before the shift
  // by 14, so a clamped point takes its error straight from its own sum.
  function automatic logic [11:0] shift14_sat12(input logic [31:0] value);
    if (value[31:25] == 7'b0000000 || value[31:25] == 7'b1111111) begin
      shift14_sat12 = value[25:14];
    end else begin
      shift14_sat12 = value[31] ? 12'h800 : 12'h7ff;
    end
  endfunction

  function automatic logic [19:0] slice_axis(input logic [31:0] sum, input logic [31:0] carry, input logic [5:0] edge_point);
    logic [31:0] offset;
    logic [31:0] grid;
    logic [31:0] above;
    logic [31:0] below;
    logic [8:0] level;
    logic [8:0] half;
    logic [7:0] point;
    logic [11:0] error;
    offset = {4'b0, edge_point, 22'b0};
    grid = sum + carry;
    above = sum + carry - offset;
    below = sum + carry + offset;
    level = grid[31:23];
    half = {3'b0, edge_point} + 9'd1;
    if (signed'(level) >= signed'({1'b0, half[8:1]})) begin
      point = {2'b0, edge_point};
      error = shift14_sat12(above);
    end else if (signed'(level) < -signed'({1'b0, half[8:1]})) begin
      point = -{2'b0, edge_point};
      error = shift14_sat12(below);
    end else begin
      point = {level[6:0], 1'b1};
      error = {{4{~grid[22]}}, grid[21:14]};
    end
    slice_axis = {point, error};
  endfunction

  logic [19:0] sliced_i;
  logic [19:0] sliced_q;
  logic [11:0] error_i_q [4:BACK_LATENCY];
  logic [11:0] error_q_q [4:BACK_LATENCY];
  logic [7:0] point_i_q [4:BACK_LATENCY];
  logic [7:0] point_q_q [4:BACK_LATENCY];

  assign sliced_i = slice_axis(grid_real_sum_q, grid_real_carry_q, edge_q);
  assign sliced_q = bpsk_q ? {8'd0, shift14_sat12(grid_imag_sum_q + grid_imag_carry_q)} : slice_axis(grid_imag_sum_q, grid_imag_carry_q, edge_q);

  always_ff @(posedge clk) begin
    {point_i_q[4], error_i_q[4]} <= sliced_i;
    {point_q_q[4], error_q_q[4]} <= sliced_q;
    for (int i = 5; i <= BACK_LATENCY; i++) begin
      error_i_q[i] <= error_i_q[i-1];
      error_q_q[i] <= error_q_q[i-1];
      point_i_q[i] <= point_i_q[i-1];
      point_q_q[i] <= point_q_q[i-1];
    end
  end

  // Stages 5 and 6: E = e_I^2 + e_Q^2
  logic [23:0] energy_sum;
  logic [23:0] energy_carry;
  logic [23:0] energy_sum_q;
  logic [23:0] energy_carry_q;
  logic [23:0] energy_q;

  mul_csa #(
    .TERMS(2),
    .A_WIDTH(12),
    .B_WIDTH(12),
    .B_SIGNED(1'b1),
    .WIDTH(24)
  ) u_energy (
    .a({error_q_q[4], error_i_q[4]}),
    .b({error_q_q[4], error_i_q[4]}),
    .negate(2'b00),
    .addend('0),
    .sum(energy_sum),
    .carry(energy_carry)
  );

  always_ff @(posedge clk) begin
    energy_sum_q <= energy_sum;
    energy_carry_q <= energy_carry;
    energy_q <= energy_sum_q + energy_carry_q;
  end

  assign out_valid = back_valid_q[BACK_LATENCY];
  assign out_tag = back_tag_q[BACK_LATENCY];
  assign out_kind = back_code_q[BACK_LATENCY] == CODE_ZERO ? CODE_SLICE : back_code_q[BACK_LATENCY];
  assign out_zero = back_code_q[BACK_LATENCY] == CODE_ZERO;
  assign out_e_i = error_i_q[BACK_LATENCY];
  assign out_e_q = error_q_q[BACK_LATENCY];
  assign out_d_i = point_i_q[BACK_LATENCY];
  assign out_d_q = point_q_q[BACK_LATENCY];
  assign out_e_pow = energy_q;
  assign out_y_pow = power_pass_q[BACK_LATENCY];

endmodule
