module salmon_channel
  import salmon_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        test_mode,
  input  logic [15:0] pair_data,
  input  logic        pair_valid,
  input  logic        pair_in_window,
  input  logic [9:0]  pair_index,
  input  logic        enable,
  input  logic [2:0]  k_minus_1,
  input  logic [9:0]  threshold,
  input  logic [7:0]  ratio,
  input  logic        code_ok,
  input  logic [31:0] offsets,
  output logic        entry_valid,
  output logic [63:0] entry,
  output logic        busy
);

  localparam int IndexBits = $clog2(DL_DEPTH);
  localparam int LastPair = DL_DEPTH / 2 - 1;
  // the last window pair is merged at its edge 7, a run it leaves open is emitted at edge 8 and
  // entry_valid falls at edge 9, so the enable stays high for 7 cycles after that pair has passed edge 1
  localparam logic [2:0] TailCycles = 3'd7;

  logic                      window_opens;
  logic [2:0][IndexBits-1:0] tap_offsets;
  logic [1:0]                in_range;

  logic                      window_q;
  logic                      opening_q;
  logic [IndexBits-2:0]      write_pair_q;
  logic [2:0][IndexBits-1:0] tap_offsets_q;
  logic [11:0]               lag_q;
  logic                      busy_q;
  logic [2:0]                tail_q;

  logic                      release_q;
  logic                      gate_reset;
  logic                      gate_enable;
  logic                      datapath_clk;
  logic [15:0]               corrected;
  logic [1:0][3:0][7:0]      taps;
  logic [1:0]                evaluate2_q;
  logic [9:0]                lag2_q;
  logic [1:0]                evaluate3_q;
  logic [9:0]                lag3_q;
  logic [1:0]                qualify;
  logic [9:0]                best_lag;
  logic [9:0]                best_score;
  logic [3:0]                best_mask;
  logic [31:0]               best_amplitudes;

  salmon_baseline u_baseline (
    .clk        (clk),
    .rst_n      (rst_n),
    .pair_data  (pair_data),
    .pair_valid (pair_valid),
    .enable     (enable),
    .k_minus_1  (k_minus_1),
    .corrected  (corrected)
  );

  // write position, tap offsets (fk - f3) mod DL_DEPTH and lag of slot 0
  assign window_opens = pair_in_window && pair_index == 10'd0;

  for (genvar pulse = 0; pulse < 3; pulse++) begin : g_offset
    assign tap_offsets[pulse] = IndexBits'(offsets[8*pulse +: 8]) - IndexBits'(offsets[31:24]) + IndexBits'(DL_DEPTH);
  end

  always_ff @(posedge clk) begin
    if (pair_in_window) begin
      if (window_opens || write_pair_q == (IndexBits - 1)'(LastPair)) begin
        write_pair_q <= '0;
      end else begin
        write_pair_q <= write_pair_q + 1'b1;
      end
    end
    tap_offsets_q <= tap_offsets;
    lag_q <= {1'b0, pair_index, 1'b0} - {4'd0, offsets[31:24]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q <= 1'b0;
      opening_q <= 1'b0;
    end else begin
      window_q <= pair_in_window;
      opening_q <= window_opens;
    end
  end

  // datapath clock enable, on from the first window pair through the tail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      tail_q <= 3'd0;
    end else if (pair_in_window && enable) begin
      busy_q <= 1'b1;
      tail_q <= TailCycles;
    end else if (tail_q != 3'd0) begin
      tail_q <= tail_q - 3'd1;
    end else begin
      busy_q <= 1'b0;
    end
  end

  // reset release stage for the clock gate, kept so that synthesis does not merge the two channels' stages
  // into one flip-flop far from one of the gates
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= 1'b1;
    end
  end

  // the datapath clock also runs in reset, so that its registers with a reset are cleared from any power-up
  // state even where the reset net itself has no falling edge in simulation
  // the gate takes the release one cycle late from release_q, because the reset tree cannot reach the gate's
  // early clock within a cycle, and in test_mode it takes the port reset so that scan keeps control of the enable
  assign gate_reset = test_mode ? ~rst_n : ~release_q;
  assign gate_enable = busy_q | gate_reset;

  salmon_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  salmon_delay_line u_delay_line (
    .clk         (datapath_clk),
    .sample_pair (corrected),
    .write_pair  (write_pair_q),
    .tap_offsets (tap_offsets_q),
    .taps        (taps)
  );

  // lag range of both slots, slot 1 is in range for a slot 0 lag of -1 to 1022
  assign in_range[0] = lag_q[11:10] == 2'b00;
  assign in_range[1] = (lag_q[11:10] == 2'b00 && lag_q[9:0] != 10'h3ff) || lag_q == 12'hfff;

  always_ff @(posedge datapath_clk) begin
    lag2_q <= lag_q[9:0];
    lag3_q <= lag2_q;
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      evaluate2_q <= 2'b00;
      evaluate3_q <= 2'b00;
    end else begin
      evaluate2_q <= {2{window_q && code_ok}} & in_range;
      evaluate3_q <= evaluate2_q;
    end
  end

  salmon_vote u_vote (
    .clk             (datapath_clk),
    .rst_n           (rst_n),
    .taps            (taps),
    .lag             (lag3_q),
    .evaluate        (evaluate3_q),
    .threshold       (threshold),
    .ratio           (ratio),
    .qualify         (qualify),
    .best_lag        (best_lag),
    .best_score      (best_score),
    .best_mask       (best_mask),
    .best_amplitudes (best_amplitudes)
  );

  // the merge register is cleared at the first datapath edge of a window
  salmon_merge u_merge (
    .clk             (datapath_clk),
    .rst_n           (rst_n),
    .clear           (opening_q),
    .qualify         (qualify),
    .best_lag        (best_lag),
    .best_score      (best_score),
    .best_mask       (best_mask),
    .best_amplitudes (best_amplitudes),
    .entry_valid     (entry_valid),
    .entry           (entry)
  );

  assign busy = busy_q;

endmodule
