// ===========================================================================
// predistorter.sv -- dual-input table predistorter, one antenna
// ===========================================================================

module predistorter (
  input  logic                  clk,
  input  logic                  rst,

  // Samples come at least four cycles apart.
  input  logic                  in_valid,
  input  logic                  in_tag,
  input  logic                  in_frame_start,
  input  logic signed [15:0]    own_i,
  input  logic signed [15:0]    own_q,
  input  logic signed [15:0]    coupling_i,
  input  logic signed [15:0]    coupling_q,

  input  logic [1:0][7:0][6:0]  term_cfg,
  input  logic [1:0][1:0][15:0] env_gain,
  input  logic [1:0][1:0][4:0]  env_shift,

  output logic                  out_valid,
  output logic                  out_tag,
  output logic                  out_frame_start,
  output logic signed [15:0]    out_i,
  output logic signed [15:0]    out_q,

  input  logic                  tbl_clk,
  input  logic [8:0]            tbl_addr,
  input  logic [7:0]            tbl_we,
  input  logic                  tbl_copy,
  input  logic [33:0]           tbl_wdata,
  output logic [7:0][33:0]      tbl_rdata
);

  localparam int LATENCY = 44;

  localparam int ACC_W = 38;

  // ===========================================================================
  // Step strobes
  // ===========================================================================
  // step[k] is in_valid delayed by k cycles and marks the cycle in which the
  // sample entered k cycles ago is at pipeline step k. Like x_slot, each
  // copy of tag_slot and frame_slot holds the flags of one sample, copy n
  // for steps 4n+1 to 4n+4, and is read only with a strobe.

  logic [LATENCY:0] step;
  logic [10:0]      tag_slot, frame_slot;

  assign step[0] = in_valid;

  always_ff @(posedge clk) begin
    if (rst) step[LATENCY:1] <= '0;
    else     step[LATENCY:1] <= step[LATENCY-1:0];
  end

  always_ff @(posedge clk) begin
    if (step[0]) begin
      tag_slot[0]   <= in_tag;
      frame_slot[0] <= in_frame_start;
    end
    for (int n = 1; n < 11; n++) begin
      if (step[4*n]) begin
        tag_slot[n]   <= tag_slot[n-1];
        frame_slot[n] <= frame_slot[n-1];
      end
    end
  end

  function automatic logic signed [15:0] clamp16(input logic signed [23:0] value);
    if (value[23:15] == {9{value[23]}}) return value[15:0];
    else if (value[23])                 return 16'sh8000;
    else                                return 16'sh7fff;
  endfunction

  // ===========================================================================
  // Input samples
  // ===========================================================================
  // Each copy holds one sample for four cycles: x_slot[n] and c_slot[n] hold
  // the sample of steps 4n+1 to 4n+4.

  logic [2:0][31:0] x_slot, c_slot;

  always_ff @(posedge clk) begin
    if (step[0]) begin
      x_slot[0] <= {own_i, own_q};
      c_slot[0] <= {coupling_i, coupling_q};
    end
    if (step[4]) begin
      x_slot[1] <= x_slot[0];
      c_slot[1] <= c_slot[0];
    end
    if (step[8]) begin
      x_slot[2] <= x_slot[1];
      c_slot[2] <= c_slot[1];
    end
  end

  // ===========================================================================
  // Squares and squared magnitudes
  // ===========================================================================
  // One multiplier per signal forms re*re, im*im and re*im at steps 0 to 2.
  // The squared magnitude is ready from step 4, the rounded square from
  // step 6.

  logic [31:0] x_power, c_power;
  logic signed [15:0] s_re, s_im, t_re, t_im;

  for (genvar n = 0; n < 2; n++) begin : square
    logic signed [15:0] sample_re;
    logic signed [15:0] held_re, held_im;
    logic signed [15:0] factor_a, factor_b;
    logic signed [31:0] product;
    logic signed [31:0] first;
    logic signed [31:0] first_rounded;
    logic signed [31:0] difference;
    logic signed [31:0] cross_rounded;
    logic        [31:0] power;
    logic signed [15:0] square_re, square_im;

    assign sample_re = (n == 0) ? own_i : coupling_i;
    assign held_re   = (n == 0) ? x_slot[0][31:16] : c_slot[0][31:16];
    assign held_im   = (n == 0) ? x_slot[0][15:0]  : c_slot[0][15:0];

    always_comb begin
      if (step[0]) begin
        factor_a = sample_re;
        factor_b = sample_re;
      end else if (step[1]) begin
        factor_a = held_im;
        factor_b = held_im;
      end else begin
        factor_a = held_re;
        factor_b = held_im;
      end
    end

    predistorter_mult #(.A_W(16), .B_W(16)) u_mult (
      .clk     (clk),
      .a       (factor_a),
      .b       (factor_b),
      .product (product)
    );

    always_ff @(posedge clk) begin
      if (step[2]) begin
        first         <= product;
        first_rounded <= product + 32'sd16384;
      end
      if (step[3]) begin
        power      <= 32'(first) + 32'(product);
        difference <= first_rounded - product;
      end
      if (step[4]) begin
        square_re     <= clamp16(24'(difference >>> 15));
        cross_rounded <= product + 32'sd8192;
      end
      if (step[5]) square_im <= clamp16(24'(cross_rounded >>> 14));
    end

    if (n == 0) begin : own
      assign x_power = power;
      assign s_re    = square_re;
      assign s_im    = square_im;
    end else begin : coupling
      assign c_power = power;
      assign t_re    = square_re;
      assign t_im    = square_im;
    end
  end

  // ===========================================================================
  // Cross products
  // ===========================================================================
  // p = s conj(c) and q = t conj(x), one multiplier each, operands loaded at
  // steps 5 to 8 in the order re*re, im*im, im*re, re*im.

  logic signed [15:0] p_re, p_im, q_re, q_im;

  for (genvar n = 0; n < 2; n++) begin : conjugate
    logic signed [15:0] left_re, left_im, right_re, right_im;
    logic signed [15:0] factor_a, factor_b;
    logic signed [31:0] product;
    logic signed [31:0] first;
    logic signed [32:0] sum;
    logic signed [15:0] result_re, result_im;

    assign left_re  = (n == 0) ? s_re : t_re;
    assign left_im  = (n == 0) ? s_im : t_im;
    assign right_re = (n == 0) ? c_slot[1][31:16] : x_slot[1][31:16];
    assign right_im = (n == 0) ? c_slot[1][15:0]  : x_slot[1][15:0];

    always_comb begin
      if (step[5]) begin
        factor_a = left_re;
        factor_b = right_re;
      end else if (step[6]) begin
        factor_a = left_im;
        factor_b = right_im;
      end else if (step[7]) begin
        factor_a = left_im;
        factor_b = right_re;
      end else begin
        factor_a = left_re;
        factor_b = right_im;
      end
    end

    predistorter_mult #(.A_W(16), .B_W(16)) u_mult (
      .clk     (clk),
      .a       (factor_a),
      .b       (factor_b),
      .product (product)
    );

    always_ff @(posedge clk) begin
      if (step[7] || step[9]) first <= product + 32'sd16384;
      if (step[8])  sum <= 33'(first) + 33'(product);
      if (step[10]) sum <= 33'(first) - 33'(product);
      if (step[9])  result_re <= clamp16(24'(sum >>> 15));
      if (step[11]) result_im <= clamp16(24'(sum >>> 15));
    end

    if (n == 0) begin : p
      assign p_re = result_re;
      assign p_im = result_im;
    end else begin : q
      assign q_re = result_re;
      assign q_im = result_im;
    end
  end

  // Basis samples x, c, p, q, aligned and carried to the history push
  logic [1:0][3:0][31:0] basis_slot;

  always_ff @(posedge clk) begin
    if (step[12]) basis_slot[0] <= {q_re, q_im, p_re, p_im, c_slot[2], x_slot[2]};
    if (step[16]) basis_slot[1] <= basis_slot[0];
  end

  // ===========================================================================
  // Envelopes and addresses
  // ===========================================================================
  // The root of x leaves the shared square root at step 20, that of c at
  // step 21. Each is scaled by the gain and shift of the sample's own bank.
  // The product is registered in fabric before the shift, because the gain
  // multiplier sits in a DSP row away from the address logic. Saturation
  // is decided beside the shift, from the bits at and above 8 + S of the
  // product, so that only one LUT precedes the address registers.

  logic [31:0] radicand;
  logic [15:0] root;

  assign radicand = step[4] ? x_power : c_power;

  predistorter_isqrt #(.WIDTH(32)) u_isqrt (
    .clk      (clk),
    .radicand (radicand),
    .root     (root)
  );

  logic signed [16:0] scale_root, scale_gain;
  logic signed [33:0] scaled;
  logic        [33:0] scaled_q;
  logic        [4:0]  shift, shift_pick;
  logic        [33:0] overflow_mask;
  logic        [7:0]  shifted;
  logic               overflow;
  logic        [7:0]  address_x, address_c;

  logic [15:0] gain_x, gain_c;
  logic [4:0]  shift_x, shift_c;

  // Local step and tag lines
  // Beside the other antennas the unit spreads over most of the die width,
  // so the envelope stage and each MAC keep their own copies of the step
  // and tag lines. keep stops synthesis from merging them with the main
  // lines.
  logic [25:20] envelope_step;
  logic [23:20] envelope_tag;

  (* keep *) always_ff @(posedge clk) begin
    if (rst) envelope_step <= '0;
    else     envelope_step <= {envelope_step[24:20], step[19]};
  end

  (* keep *) always_ff @(posedge clk) begin
    envelope_tag <= {envelope_tag[22:20], tag_slot[4]};
  end

  // Gain select copies
  // The gain multiplier can sit far from the envelope lines, so the gain
  // select takes its own copies of step 20 and tags 20 and 21, loaded from
  // the same sources as the lines.
  logic       gain_step;
  logic [1:0] gain_tag;

  (* keep *) always_ff @(posedge clk) begin
    gain_step <= rst ? 1'b0 : step[19];
    gain_tag  <= {envelope_tag[20], tag_slot[4]};
  end

  assign gain_x  = gain_tag[0]      ? env_gain[1][0]  : env_gain[0][0];
  assign gain_c  = gain_tag[1]      ? env_gain[1][1]  : env_gain[0][1];
  assign shift_x = envelope_tag[22] ? env_shift[1][0] : env_shift[0][0];
  assign shift_c = envelope_tag[23] ? env_shift[1][1] : env_shift[0][1];

  assign shift_pick = envelope_step[22] ? shift_x : shift_c;
  assign scale_root = signed'({1'b0, root});
  assign scale_gain = gain_step ? signed'({1'b0, gain_x}) : signed'({1'b0, gain_c});

  predistorter_mult #(.A_W(17), .B_W(17)) u_scale (
    .clk     (clk),
    .a       (scale_root),
    .b       (scale_gain),
    .product (scaled)
  );

  always_ff @(posedge clk) begin
    scaled_q      <= scaled;
    shift         <= shift_pick;
    overflow_mask <= {34{1'b1}} << (6'd8 + 6'(shift_pick));
    shifted       <= 8'(scaled_q >> shift);
    overflow      <= |(scaled_q & overflow_mask);
    if (envelope_step[24]) address_x <= overflow ? 8'hff : shifted;
    if (envelope_step[25]) address_c <= overflow ? 8'hff : shifted;
  end

  // ===========================================================================
  // Lag history
  // ===========================================================================
  // Addresses are pushed at step 26 and read at steps 27 to 30. Basis
  // samples go to small RAMs in the MACs at steps 17 and 18, eight slots per
  // source, and are read at steps 32 to 35. By then the next four samples
  // have written the slots of lags 7 to 4, which are never read, and the
  // fifth writes no earlier than step 37. filled counts the earlier samples
  // since reset, up to three, so that lags reaching back before the first
  // sample read as zero.
  //
  // write_slot and filled move on while a sample waits for its read, so
  // each sample takes its own copy at step 19 and carries it in
  // history_slot and history_filled, one copy per four steps like x_slot.

  logic [3:0][7:0]      address_history_x, address_history_c;
  logic [2:0]           write_slot;
  logic [1:0]           filled;
  logic [2:0][2:0]      history_slot;
  logic [2:0][1:0]      history_filled;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_history_x <= '0;
      address_history_c <= '0;
    end else if (step[26]) begin
      address_history_x <= {address_history_x[2:0], address_x};
      address_history_c <= {address_history_c[2:0], address_c};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
      filled     <= '0;
    end else if (step[19]) begin
      write_slot <= write_slot + 3'd1;
      if (filled != 2'd3) filled <= filled + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (step[19]) begin
      history_slot[0]   <= write_slot;
      history_filled[0] <= filled;
    end
    if (step[23]) begin
      history_slot[1]   <= history_slot[0];
      history_filled[1] <= history_filled[0];
    end
    if (step[27]) begin
      history_slot[2]   <= history_slot[1];
      history_filled[2] <= history_filled[1];
    end
  end

  // ===========================================================================
  // Table reads
  // ===========================================================================
  // Each MAC reads its four tables one after another, so one address
  // multiplexer serves four tables. The address of term 4g+j is picked at
  // step 27+j and registered twice, once by the multiplexer and once by the
  // table, because the tables sit in an EBR row of their own. The entry
  // leaves the EBR output register at step 31+j.

  logic [7:0][33:0] read_data;
  logic [7:0][33:0] entry;

  // ===========================================================================
  // Complex multiply-accumulate
  // ===========================================================================
  // Two MACs take four terms each, one term per cycle from step 33. Three
  // multipliers per MAC: k1 = Tr (br + bi), k2 = br (Ti - Tr), k3 = bi (Tr + Ti),
  // real k1 - k3, imaginary k1 + k2.

  logic signed [1:0][ACC_W-1:0] sum_re, sum_im;

  for (genvar g = 0; g < 2; g++) begin : mac
    logic [3:0][2:0]  address_configs, address_load;
    logic             address_source;
    logic [1:0]       address_lag;
    logic [7:0]       address_pick, address_pick_q;
    logic [3:0][5:0]  basis_configs, basis_load;
    logic [31:0]      basis_pick;
    logic [31:0]      history_xc [16];
    logic [31:0]      history_pq [16];
    logic [31:0]      basis_word;
    logic [33:0]      entry_head;
    logic signed [16:0] gain_re, gain_im;
    logic signed [15:0] basis_re, basis_im;
    logic signed [16:0] basis_sum, gain_re_q;
    logic signed [17:0] gain_diff, gain_sum;
    logic signed [15:0] basis_re_q, basis_im_q;
    logic signed [33:0] k1, k2, k3;
    logic signed [33:0] k1_q, k2_q, k3_q;
    logic signed [34:0] term_re, term_im;
    logic signed [ACC_W-1:0] acc_re, acc_im;
    logic [38:17]     mac_step;
    logic [31:26]     mac_tag;
    logic             mac_rst;

    // Each MAC clears its step line from its own copy of the reset, because
    // the unit can spread over the die. The copy lags by one cycle, so the
    // line advances once more as a reset begins, while no output is valid.
    (* keep *) always_ff @(posedge clk)
      mac_rst <= rst;

    (* keep *) always_ff @(posedge clk) begin
      if (mac_rst) mac_step <= '0;
      else         mac_step <= {mac_step[37:17], step[16]};
    end

    (* keep *) always_ff @(posedge clk) begin
      mac_tag <= {mac_tag[30:26], tag_slot[6]};
    end

    // Addresses at steps 27 to 30. The envelope fields of the four terms
    // rotate through a register, so the multiplexer select comes straight
    // from a flop.
    always_ff @(posedge clk) begin
      if (mac_step[26]) address_configs <= address_load;
      else          address_configs <= {3'd0, address_configs[3:1]};
    end

    assign address_source = address_configs[0][0];
    assign address_lag    = address_configs[0][2:1];
    assign address_pick   = address_source ? address_history_c[address_lag] : address_history_x[address_lag];

    always_ff @(posedge clk) begin
      address_pick_q <= address_pick;
    end

    for (genvar j = 0; j < 4; j++) begin : term
      localparam int T = 4 * g + j;
      logic [8:0] read_addr;
      logic [3:0] basis_config;

      assign address_load[j] = mac_tag[26] ? term_cfg[1][T][6:4] : term_cfg[0][T][6:4];
      assign basis_config    = mac_tag[31] ? term_cfg[1][T][3:0] : term_cfg[0][T][3:0];
      assign basis_load[j]   = {basis_config[3:2] <= history_filled[2], basis_config[1:0],
                                history_slot[2] - {1'b0, basis_config[3:2]}};

      always_ff @(posedge clk) begin
        if (mac_step[28+j]) read_addr <= {mac_tag[28+j], address_pick_q};
      end

      predistorter_table #(.TERM(T)) u_table (
        .clk       (clk),
        .read_addr (read_addr),
        .read_data (read_data[T]),
        .tbl_clk   (tbl_clk),
        .tbl_addr  (tbl_addr),
        .tbl_we    (tbl_we[T]),
        .tbl_copy  (tbl_copy),
        .tbl_wdata (tbl_wdata),
        .tbl_rdata (tbl_rdata[T])
      );

      // Each entry register holds its term for one cycle and zero
      // otherwise, so an OR merges the four.
      always_ff @(posedge clk) begin
        entry[T] <= mac_step[31+j] ? read_data[T] : '0;
      end
    end

    always_ff @(posedge clk) begin
      entry_head <= entry[4*g] | entry[4*g+1] | entry[4*g+2] | entry[4*g+3];
    end

    // Basis history
    always_ff @(posedge clk) begin
      if (mac_step[17]) begin
        history_xc[{1'b0, write_slot}] <= basis_slot[1][0];
        history_pq[{1'b0, write_slot}] <= basis_slot[1][2];
      end else if (mac_step[18]) begin
        history_xc[{1'b1, write_slot}] <= basis_slot[1][1];
        history_pq[{1'b1, write_slot}] <= basis_slot[1][3];
      end
    end

    // Basis samples are read at steps 32 to 35 and meet their entries in the
    // next cycle. Each term's slot, source and lag check are worked out at
    // step 31 and rotate through a register.
    always_ff @(posedge clk) begin
      if (mac_step[31]) basis_configs <= basis_load;
      else          basis_configs <= {6'd0, basis_configs[3:1]};
    end

    assign basis_pick = basis_configs[0][4] ? history_pq[{basis_configs[0][3], basis_configs[0][2:0]}]
                                            : history_xc[{basis_configs[0][3], basis_configs[0][2:0]}];

    always_ff @(posedge clk) begin
      basis_word <= basis_configs[0][5] ? basis_pick : '0;
    end

    assign gain_re  = entry_head[33:17];
    assign gain_im  = entry_head[16:0];
    assign basis_re = basis_word[31:16];
    assign basis_im = basis_word[15:0];

    // Pre-adds
    always_ff @(posedge clk) begin
      basis_sum  <= 17'(basis_re) + 17'(basis_im);
      gain_diff  <= 18'(gain_im) - 18'(gain_re);
      gain_sum   <= 18'(gain_re) + 18'(gain_im);
      gain_re_q  <= gain_re;
      basis_re_q <= basis_re;
      basis_im_q <= basis_im;
    end

    predistorter_mult #(.A_W(17), .B_W(17)) u_k1 (
      .clk (clk), .a (gain_re_q), .b (basis_sum), .product (k1));

    predistorter_mult #(.A_W(16), .B_W(18)) u_k2 (
      .clk (clk), .a (basis_re_q), .b (gain_diff), .product (k2));

    predistorter_mult #(.A_W(16), .B_W(18)) u_k3 (
      .clk (clk), .a (basis_im_q), .b (gain_sum), .product (k3));

    // The products are registered in fabric before the adders, away from
    // the DSP row.
    always_ff @(posedge clk) begin
      k1_q    <= k1;
      k2_q    <= k2;
      k3_q    <= k3;
      term_re <= 35'(k1_q) - 35'(k3_q);
      term_im <= 35'(k1_q) + 35'(k2_q);
    end

    // Accumulation over steps 38 to 41, with the output rounding folded
    // into the first MAC.
    localparam logic signed [ACC_W-1:0] START = (g == 0) ? ACC_W'(1 << 13) : '0;

    always_ff @(posedge clk) begin
      if (mac_step[38]) begin
        acc_re <= START + ACC_W'(term_re);
        acc_im <= START + ACC_W'(term_im);
      end else begin
        acc_re <= acc_re + ACC_W'(term_re);
        acc_im <= acc_im + ACC_W'(term_im);
      end
    end

    assign sum_re[g] = acc_re;
    assign sum_im[g] = acc_im;
  end

  // ===========================================================================
  // Output
  // ===========================================================================

  logic signed [ACC_W-1:0] total_re, total_im;

  always_ff @(posedge clk) begin
    if (step[42]) begin
      total_re <= sum_re[0] + sum_re[1];
      total_im <= sum_im[0] + sum_im[1];
    end
    if (step[43]) begin
      out_i <= clamp16(24'(total_re >>> 14));
      out_q <= clamp16(24'(total_im >>> 14));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_tag         <= 1'b0;
      out_frame_start <= 1'b0;
    end else if (step[43]) begin
      out_tag         <= tag_slot[10];
      out_frame_start <= frame_slot[10];
    end
  end

  assign out_valid = step[LATENCY];

endmodule
