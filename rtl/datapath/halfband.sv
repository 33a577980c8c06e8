// ===========================================================================
// halfband.sv -- half-band interpolator by two, one antenna
// ===========================================================================

module halfband (
  input  logic        clk,
  input  logic        rst,

  // Input samples come at least eight cycles apart.
  input  logic        in_valid,
  input  logic        in_tag,
  input  logic        in_frame_start,
  input  logic [31:0] in_data,

  output logic        out_valid,
  output logic        out_tag,
  output logic        out_frame_start,
  output logic [31:0] out_data
);

  localparam int LATENCY = 14;

  localparam int SUM_W     = 17;
  localparam int PRODUCT_W = 35;
  localparam int ACC_W     = 36;
  localparam logic signed [ACC_W-1:0] ROUND = ACC_W'(1) <<< (dpd_pkg::HB_SHIFT - 1);

  // ===========================================================================
  // Pair sequencer
  // ===========================================================================
  // The sequencer is kept in every antenna. The eight copies are identical,
  // and synthesis would otherwise merge them into one that drives the
  // multipliers and history RAMs of both die halves.
  //
  // The history RAM is not cleared by a reset. write_addr restarts at zero,
  // so {full, write_addr} counts the samples written since the reset, and a
  // tap further back than that reads as zero through newer_live and
  // older_live.

  logic       reading;
  logic [2:0] pair;
  logic [3:0] write_addr;
  logic       full;
  logic       newer_live, older_live;

  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      reading    <= 1'b0;
      pair       <= '0;
      write_addr <= '0;
      full       <= 1'b0;
      newer_live <= 1'b0;
      older_live <= 1'b0;
    end else if (in_valid) begin
      reading    <= 1'b1;
      pair       <= '0;
      write_addr <= write_addr + 4'd1;
      full       <= full || (write_addr == 4'd15);
      newer_live <= 1'b1;
      older_live <= full || (write_addr == 4'd15);
    end else if (reading) begin
      reading    <= (pair != 3'd7);
      pair       <= pair + 3'd1;
      newer_live <= full || (4'(pair) + 4'd1 < write_addr);
      older_live <= full || (4'd14 - 4'(pair) < write_addr);
    end
  end

  // Read addresses
  // The addresses are computed from write_addr and pair rather than from
  // their own value. Synthesis moves these registers into the RAM read
  // ports, and a register that also fed itself would be left behind as a
  // second copy.

  logic [3:0] newer_addr, older_addr;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      newer_addr <= write_addr;
      older_addr <= write_addr + 4'd1;
    end else begin
      newer_addr <= write_addr - 4'd2 - 4'(pair);
      older_addr <= write_addr + 4'd1 + 4'(pair);
    end
  end

  // ===========================================================================
  // Sample history
  // ===========================================================================
  // x[n] is written at write_addr, so pair i reads x[n-i] at newer_addr and
  // x[n-15+i] at older_addr. The two asynchronous reads map to two copies
  // of distributed RAM.

  logic [31:0] history [16];
  logic [31:0] newer, older;

  always_ff @(posedge clk)
    if (in_valid && !rst) history[write_addr] <= in_data;

  assign newer = newer_live ? history[newer_addr] : '0;
  assign older = older_live ? history[older_addr] : '0;

  // ===========================================================================
  // Symmetric pre-add
  // ===========================================================================

  logic signed [SUM_W-1:0] sum_i, sum_q;
  logic signed [17:0]      coeff;
  logic                    sum_first, sum_last;

  always_ff @(posedge clk) begin
    sum_i <= SUM_W'(signed'(newer[31:16])) + SUM_W'(signed'(older[31:16]));
    sum_q <= SUM_W'(signed'(newer[15:0]))  + SUM_W'(signed'(older[15:0]));
    coeff <= dpd_pkg::hb_coeff(int'(pair));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_first <= 1'b0;
      sum_last  <= 1'b0;
    end else begin
      sum_first <= reading && (pair == 3'd0);
      sum_last  <= reading && (pair == 3'd7);
    end
  end

  // ===========================================================================
  // Multiply and accumulate
  // ===========================================================================
  // The multipliers register their operands and products inside the DSP
  // block, and the products are registered once more in the fabric, so that
  // the hop from the DSP row to the accumulator has a cycle of its own.

  logic signed [PRODUCT_W-1:0] product_i, product_q;
  logic signed [PRODUCT_W-1:0] term_i, term_q;
  logic signed [ACC_W-1:0]     acc_i, acc_q;
  logic [2:0]                  first_delay, last_delay;
  logic                        acc_done;

  predistorter_mult #(
    .A_W (SUM_W),
    .B_W (18)
  ) u_multiplier_i (
    .clk     (clk),
    .a       (sum_i),
    .b       (coeff),
    .product (product_i)
  );

  predistorter_mult #(
    .A_W (SUM_W),
    .B_W (18)
  ) u_multiplier_q (
    .clk     (clk),
    .a       (sum_q),
    .b       (coeff),
    .product (product_q)
  );

  always_ff @(posedge clk) begin
    term_i <= product_i;
    term_q <= product_q;
  end

  always_ff @(posedge clk) begin
    acc_i <= (first_delay[2] ? ROUND : acc_i) + ACC_W'(term_i);
    acc_q <= (first_delay[2] ? ROUND : acc_q) + ACC_W'(term_q);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_delay <= '0;
      last_delay  <= '0;
      acc_done    <= 1'b0;
    end else begin
      first_delay <= {first_delay[1:0], sum_first};
      last_delay  <= {last_delay[1:0], sum_last};
      acc_done    <= last_delay[2];
    end
  end

  // ===========================================================================
  // Centre tap and flags
  // ===========================================================================
  // The flags of x[n] are needed after x[n+1] has arrived, so they are
  // copied once more with the centre sample x[n-7], which is taken from the
  // newer read of pair 7. The centre sample is copied again when z[2n]
  // leaves, because the pair 7 read of x[n+1] replaces it before z[2n+1] is
  // due.

  logic        held_tag, held_frame_start;
  logic        centre_tag, centre_frame_start;
  logic [31:0] centre, odd_sample;
  logic [3:0]  odd_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_tag           <= 1'b0;
      held_frame_start   <= 1'b0;
      centre_tag         <= 1'b0;
      centre_frame_start <= 1'b0;
      odd_due            <= '0;
    end else begin
      if (in_valid) begin
        held_tag         <= in_tag;
        held_frame_start <= in_frame_start;
      end
      if (reading && pair == 3'd7) begin
        centre_tag         <= held_tag;
        centre_frame_start <= held_frame_start;
      end
      odd_due <= {odd_due[2:0], acc_done};
    end
  end

  always_ff @(posedge clk) begin
    if (reading && pair == 3'd7) centre <= newer;
    if (acc_done) odd_sample <= centre;
  end

  // ===========================================================================
  // Output
  // ===========================================================================

  function automatic logic [15:0] saturate(input logic signed [ACC_W-1:0] value);
    logic signed [ACC_W-dpd_pkg::HB_SHIFT-1:0] shifted;
    shifted = (ACC_W-dpd_pkg::HB_SHIFT)'(value >>> dpd_pkg::HB_SHIFT);
    if (shifted > 32767)       return 16'h7fff;
    else if (shifted < -32768) return 16'h8000;
    else                       return shifted[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid       <= 1'b0;
      out_tag         <= 1'b0;
      out_frame_start <= 1'b0;
      out_data        <= '0;
    end else begin
      out_valid <= acc_done || odd_due[3];
      if (acc_done) begin
        out_tag         <= centre_tag;
        out_frame_start <= centre_frame_start;
        out_data        <= {saturate(acc_i), saturate(acc_q)};
      end else if (odd_due[3]) begin
        out_data <= odd_sample;
      end
    end
  end

endmodule
