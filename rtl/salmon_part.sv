module salmon_part
  import salmon_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [31:0] adc_data,
  input  logic        adc_valid,
  input  logic        shot_open,
  input  logic        shot_code_ok,
  input  logic [31:0] shot_offsets,
  input  logic        shot_swap,
  input  logic [1:0]  cfg_enable,
  input  logic [2:0]  cfg_k,
  input  logic [9:0]  cfg_threshold,
  input  logic [7:0]  cfg_ratio,
  input  logic        cfg_wf_hold,
  output logic        cand_valid,
  output logic [63:0] cand_data,
  input  logic        cand_ready,
  output logic        cand_busy,
  output logic [13:0] cand_count,
  input  logic        wf_rd_req,
  input  logic        wf_rd_channel,
  input  logic [6:0]  wf_rd_addr,
  output logic        wf_rd_valid,
  output logic [63:0] wf_rd_data,
  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  localparam logic [9:0] LAST_PAIR = 10'(WINDOW_CYCLES - 1);

  logic [31:0] pair_data_q;
  logic        pair_valid_q;
  logic        open_q;
  logic        swap_q;
  logic        in_window_q;
  logic [9:0]  pair_index_q;
  logic        gap_q;

  logic [1:0]  enable_q;
  logic [2:0]  k_minus_1_q;
  logic [9:0]  threshold_q;
  logic [7:0]  ratio_q;
  logic        hold_q;
  logic        code_ok_q;
  logic [31:0] offsets_q;

  logic [1:0]       entry_valid;
  logic [1:0][63:0] entry;
  logic [1:0]       channel_busy;

  logic             list_write;
  logic [7:0]       list_write_addr;
  logic [63:0]      list_wdata;
  logic             list_bank;
  logic             list_read;
  logic [7:0]       list_read_addr;
  logic [63:0]      list_rdata;
  logic [1:0][6:0]  list_count;
  logic [1:0][7:0]  list_dropped;

  logic [1:0]       wave_enable;
  logic             wave_write;
  logic [7:0]       wave_addr;
  logic [1:0][63:0] wave_wdata;
  logic [1:0][63:0] wave_rdata;

  // input register
  always_ff @(posedge core_clk) begin
    pair_data_q <= adc_data;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pair_valid_q <= 1'b0;
      open_q <= 1'b0;
      swap_q <= 1'b0;
    end else begin
      pair_valid_q <= adc_valid;
      open_q <= shot_open;
      swap_q <= shot_swap;
    end
  end

  // window pair counter
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_window_q <= 1'b0;
      pair_index_q <= '0;
    end else begin
      in_window_q <= shot_open | (in_window_q & (pair_index_q != LAST_PAIR));
      if (shot_open) begin
        pair_index_q <= '0;
      end else if (in_window_q) begin
        pair_index_q <= pair_index_q + 10'd1;
      end
    end
  end

  // sampled settings
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enable_q <= '0;
      k_minus_1_q <= 3'd3;
      threshold_q <= 10'd64;
      ratio_q <= 8'd64;
      hold_q <= 1'b0;
      code_ok_q <= 1'b0;
      offsets_q <= '0;
    end else if (shot_open) begin
      enable_q <= cfg_enable;
      k_minus_1_q <= cfg_k;
      threshold_q <= cfg_threshold;
      ratio_q <= cfg_ratio;
      hold_q <= cfg_wf_hold;
      code_ok_q <= shot_code_ok;
      offsets_q <= shot_offsets;
    end
  end

  // gap flag
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gap_q <= 1'b0;
    end else begin
      gap_q <= (in_window_q & ~pair_valid_q) | (gap_q & ~open_q);
    end
  end

  // channel datapaths
  salmon_channel u_channel0 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .test_mode      (test_mode),
    .pair_data      (pair_data_q[15:0]),
    .pair_valid     (pair_valid_q),
    .pair_in_window (in_window_q),
    .pair_index     (pair_index_q),
    .enable         (enable_q[0]),
    .k_minus_1      (k_minus_1_q),
    .threshold      (threshold_q),
    .ratio          (ratio_q),
    .code_ok        (code_ok_q),
    .offsets        (offsets_q),
    .entry_valid    (entry_valid[0]),
    .entry          (entry[0]),
    .busy           (channel_busy[0])
  );

  salmon_channel u_channel1 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .test_mode      (test_mode),
    .pair_data      (pair_data_q[31:16]),
    .pair_valid     (pair_valid_q),
    .pair_in_window (in_window_q),
    .pair_index     (pair_index_q),
    .enable         (enable_q[1]),
    .k_minus_1      (k_minus_1_q),
    .threshold      (threshold_q),
    .ratio          (ratio_q),
    .code_ok        (code_ok_q),
    .offsets        (offsets_q),
    .entry_valid    (entry_valid[1]),
    .entry          (entry[1]),
    .busy           (channel_busy[1])
  );

  // candidate list
  salmon_cand_writer u_cand_writer (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .window_open  (open_q),
    .swap         (swap_q),
    .channel_busy (channel_busy),
    .entry_valid  (entry_valid),
    .entry        (entry),
    .list_write   (list_write),
    .list_addr    (list_write_addr),
    .list_wdata   (list_wdata),
    .list_bank    (list_bank),
    .count        (list_count),
    .dropped      (list_dropped)
  );

  salmon_sram_256x64 u_cand_list (
    .clk    (core_clk),
    .enable (list_write | list_read),
    .write  (list_write),
    .addr   (list_write ? list_write_addr : list_read_addr),
    .wdata  (list_wdata),
    .rdata  (list_rdata)
  );

  salmon_cand_drain u_cand_drain (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .swap           (swap_q),
    .list_bank      (list_bank),
    .list_write     (list_write),
    .count          (list_count),
    .dropped        (list_dropped),
    .gap            (gap_q),
    .list_read      (list_read),
    .list_read_addr (list_read_addr),
    .list_rdata     (list_rdata),
    .cand_valid     (cand_valid),
    .cand_data      (cand_data),
    .cand_ready     (cand_ready),
    .cand_busy      (cand_busy)
  );

  assign cand_count = {list_count[1], list_count[0]};

  // waveform buffers
  salmon_wave_capture u_wave_capture (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .pair_data      (pair_data_q),
    .pair_valid     (pair_valid_q),
    .pair_in_window (in_window_q),
    .pair_index     (pair_index_q),
    .window_open    (open_q),
    .hold           (hold_q),
    .rd_req         (wf_rd_req),
    .rd_channel     (wf_rd_channel),
    .rd_addr        (wf_rd_addr),
    .rd_valid       (wf_rd_valid),
    .rd_data        (wf_rd_data),
    .buffer_enable  (wave_enable),
    .buffer_write   (wave_write),
    .buffer_addr    (wave_addr),
    .buffer_wdata   (wave_wdata),
    .buffer_rdata   (wave_rdata)
  );

  salmon_sram_256x64 u_wave_buffer0 (
    .clk    (core_clk),
    .enable (wave_enable[0]),
    .write  (wave_write),
    .addr   (wave_addr),
    .wdata  (wave_wdata[0]),
    .rdata  (wave_rdata[0])
  );

  salmon_sram_256x64 u_wave_buffer1 (
    .clk    (core_clk),
    .enable (wave_enable[1]),
    .write  (wave_write),
    .addr   (wave_addr),
    .wdata  (wave_wdata[1]),
    .rdata  (wave_rdata[1])
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
