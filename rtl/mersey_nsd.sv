// Mersey-NSD impulsive-noise suppressor and 2x2 MIMO detector, top level

module mersey_nsd (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fft_valid,
  input  logic [8:0]  fft_index,
  input  logic [63:0] fft_data,

  input  logic        chan_valid,
  input  logic [8:0]  chan_index,
  input  logic [95:0] chan_data,
  output logic        chan_ready,

  output logic        llr_valid,
  output logic [8:0]  llr_index,
  output logic        llr_last,
  output logic [23:0] llr_data,
  input  logic        llr_ready,

  output logic        impulse_flag,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Detection schedule, counted in cycles from the one that drives a carrier's
  // detection read (phase 0 of its slot). The capture flops hold the read two cycles
  // later, and the whitening and max-log latencies then give the hard decision at
  // DECISION_OFFSET. The tracker re-read takes the first cycle outside phase 0 whose
  // data reach the capture flops after the decision, and the write-back the first cycle
  // after the tracker's registered result that is neither phase 0 nor the re-read
  // phase. With latencies of 57 (whitening), 12 (max-log) and 8 (tracker) the decision
  // comes at 71, the re-read at 70 (phase 4) and the write-back at 81 (phase 3). So
  // L = 81 cycles from detection read to write-back, and the output FIFO gets
  // ceil(81 / 6) + 1 = 15 entries.
  localparam int SLOT = 6;
  localparam int WHITEN_LATENCY = nsd_schedule_pkg::WQR_LATENCY;
  localparam int MAXLOG_LATENCY = nsd_datapath_pkg::MAXLOG_LATENCY;
  localparam int TRACKER_LATENCY = nsd_datapath_pkg::COVTRACK_LATENCY;
  localparam int DECISION_OFFSET = 2 + WHITEN_LATENCY + MAXLOG_LATENCY;

  function automatic int free_offset(int earliest, int taken);
    int offset;
    offset = earliest;
    while (offset % SLOT == 0 || offset % SLOT == taken)
      offset++;
    return offset;
  endfunction

  localparam int REREAD_OFFSET = free_offset(DECISION_OFFSET - 1, 0);
  localparam int WRITE_OFFSET = free_offset(REREAD_OFFSET + 3 + TRACKER_LATENCY, REREAD_OFFSET % SLOT);
  localparam int FIFO_DEPTH = (WRITE_OFFSET + SLOT - 1) / SLOT + 1;

  // scan is inserted by the flow
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic apb_rst_n;
  logic core_alive_pclk;

  nsd_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_rst_n)
  );

  nsd_reset_sync u_apb_reset (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .test_mode   (test_mode),
    .reset_n_out (apb_rst_n)
  );

  // The core-reset status reaches the APB side through one two-flop synchronizer on
  // pclk, for its fall as well as its rise. It has no reset of its own, so that presetn
  // does not hide a core that is running. In scan test the reset bypass would feed it
  // from the rst_n pin, which has no input delay, so test_mode holds its input high.
  logic core_alive_input;

  assign core_alive_input = core_rst_n | test_mode;

  nsd_sync u_core_alive (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_alive_input),
    .q     (core_alive_pclk)
  );

  // register access
  logic        request_valid;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_write_data;
  logic [31:0] response_read_data;
  logic        response_error;

  nsd_apb_bridge u_apb_bridge (
    .pclk               (pclk),
    .presetn_sync       (apb_rst_n),
    .core_alive_pclk    (core_alive_pclk),
    .paddr              (paddr),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .response_read_data (response_read_data),
    .response_error     (response_error)
  );

  logic         init_busy;
  logic         ingest_active;
  logic         detect_busy;
  logic         block_idle;
  logic         decision_valid;
  logic         decision_impulse;
  logic         event_impulse;
  logic         event_frame_error;
  logic         event_overrun;
  logic         symbol_start;
  logic         symbol_complete;
  logic [15:0]  ingest_threshold;
  logic [9:0]   ingest_count;
  logic [511:0] ingest_mask;
  logic [3:0]   detect_forget_background;
  logic [3:0]   detect_forget_impulse;
  logic [7:0]   detect_llr_scale;
  logic [511:0] detect_mask;
  logic         init_request;
  logic [15:0]  cov_init;

  assign block_idle = ~ingest_active & ~detect_busy;
  assign event_impulse = decision_valid & decision_impulse;

  nsd_regbank u_regbank (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .request_valid            (request_valid),
    .request_write            (request_write),
    .request_address          (request_address),
    .request_write_data       (request_write_data),
    .response_read_data       (response_read_data),
    .response_error           (response_error),
    .init_busy                (init_busy),
    .ingest_active            (ingest_active),
    .detect_active            (detect_busy),
    .block_idle               (block_idle),
    .impulse_state            (decision_impulse),
    .event_symbol             (decision_valid),
    .event_impulse            (event_impulse),
    .event_frame_error        (event_frame_error),
    .event_overrun            (event_overrun),
    .symbol_start             (symbol_start),
    .symbol_complete          (symbol_complete),
    .ingest_threshold         (ingest_threshold),
    .ingest_count             (ingest_count),
    .ingest_mask              (ingest_mask),
    .detect_forget_background (detect_forget_background),
    .detect_forget_impulse    (detect_forget_impulse),
    .detect_llr_scale         (detect_llr_scale),
    .detect_mask              (detect_mask),
    .init_request             (init_request),
    .cov_init                 (cov_init)
  );

  // initialisation sweep
  logic        sweep_write_next;
  logic [8:0]  sweep_address_next;
  logic [15:0] sweep_value;

  nsd_init_sweep u_init_sweep (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .init_request (init_request),
    .cov_init     (cov_init),
    .busy         (init_busy),
    .write_next   (sweep_write_next),
    .address_next (sweep_address_next),
    .value        (sweep_value)
  );

  // ingest
  logic [9:0]  writeback_pointer;
  logic [9:0]  symbol_first_active;
  logic        buffer_write;
  logic [8:0]  buffer_address;
  logic [63:0] buffer_data;
  logic        variance_read;
  logic [8:0]  variance_address;
  logic        carrier_valid;
  logic        carrier_active;
  logic        carrier_first;
  logic        carrier_last;
  logic [63:0] carrier_data;

  nsd_ingest u_ingest (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .fft_valid         (fft_valid),
    .fft_index         (fft_index),
    .fft_data          (fft_data),
    .sweep_busy        (init_busy),
    .writeback_pointer (writeback_pointer),
    .ingest_mask       (ingest_mask),
    .buffer_write      (buffer_write),
    .buffer_address    (buffer_address),
    .buffer_data       (buffer_data),
    .variance_read     (variance_read),
    .variance_address  (variance_address),
    .carrier_valid     (carrier_valid),
    .carrier_active    (carrier_active),
    .carrier_first     (carrier_first),
    .carrier_last      (carrier_last),
    .carrier_data      (carrier_data),
    .symbol_start      (symbol_start),
    .symbol_complete   (symbol_complete),
    .symbol_first_active (symbol_first_active),
    .ingest_active     (ingest_active),
    .event_frame_error (event_frame_error),
    .event_overrun     (event_overrun)
  );

  // memories
  logic        read_enable;
  logic [8:0]  read_address;
  logic        background_enable;
  logic        impulse_enable;
  logic        covariance_write;
  logic [8:0]  covariance_address;
  logic [63:0] covariance_data;
  logic        channel_write;
  logic [8:0]  channel_address;
  logic [95:0] channel_data;

  logic [31:0] symbol_read [2];
  logic [31:0] channel_read [3];
  logic [31:0] background_read [2];
  logic [31:0] impulse_read [2];
  logic [31:0] variance_data;

  nsd_sram u_sym0 (
    .clk              (clk),
    .port0_enable     (buffer_write),
    .port0_write      (1'b1),
    .port0_address    (buffer_address),
    .port0_write_data (buffer_data[31:0]),
    .port0_read_data  (),
    .port1_enable     (read_enable),
    .port1_address    (read_address),
    .port1_read_data  (symbol_read[0])
  );

  nsd_sram u_sym1 (
    .clk              (clk),
    .port0_enable     (buffer_write),
    .port0_write      (1'b1),
    .port0_address    (buffer_address),
    .port0_write_data (buffer_data[63:32]),
    .port0_read_data  (),
    .port1_enable     (read_enable),
    .port1_address    (read_address),
    .port1_read_data  (symbol_read[1])
  );

  nsd_sram u_chan0 (
    .clk              (clk),
    .port0_enable     (channel_write),
    .port0_write      (1'b1),
    .port0_address    (channel_address),
    .port0_write_data (channel_data[31:0]),
    .port0_read_data  (),
    .port1_enable     (read_enable),
    .port1_address    (read_address),
    .port1_read_data  (channel_read[0])
  );

  nsd_sram u_chan1 (
    .clk              (clk),
    .port0_enable     (channel_write),
    .port0_write      (1'b1),
    .port0_address    (channel_address),
    .port0_write_data (channel_data[63:32]),
    .port0_read_data  (),
    .port1_enable     (read_enable),
    .port1_address    (read_address),
    .port1_read_data  (channel_read[1])
  );

  nsd_sram u_chan2 (
    .clk              (clk),
    .port0_enable     (channel_write),
    .port0_write      (1'b1),
    .port0_address    (channel_address),
    .port0_write_data (channel_data[95:64]),
    .port0_read_data  (),
    .port1_enable     (read_enable),
    .port1_address    (read_address),
    .port1_read_data  (channel_read[2])
  );

  nsd_sram u_bgcov0 (
    .clk              (clk),
    .port0_enable     (background_enable),
    .port0_write      (covariance_write),
    .port0_address    (covariance_address),
    .port0_write_data (covariance_data[31:0]),
    .port0_read_data  (background_read[0]),
    .port1_enable     (variance_read),
    .port1_address    (variance_address),
    .port1_read_data  (variance_data)
  );

  nsd_sram u_bgcov1 (
    .clk              (clk),
    .port0_enable     (background_enable),
    .port0_write      (covariance_write),
    .port0_address    (covariance_address),
    .port0_write_data (covariance_data[63:32]),
    .port0_read_data  (background_read[1]),
    .port1_enable     (1'b0),
    .port1_address    (9'd0),
    .port1_read_data  ()
  );

  nsd_sram u_imcov0 (
    .clk              (clk),
    .port0_enable     (impulse_enable),
    .port0_write      (covariance_write),
    .port0_address    (covariance_address),
    .port0_write_data (covariance_data[31:0]),
    .port0_read_data  (impulse_read[0]),
    .port1_enable     (1'b0),
    .port1_address    (9'd0),
    .port1_read_data  ()
  );

  nsd_sram u_imcov1 (
    .clk              (clk),
    .port0_enable     (impulse_enable),
    .port0_write      (covariance_write),
    .port0_address    (covariance_address),
    .port0_write_data (covariance_data[63:32]),
    .port0_read_data  (impulse_read[1]),
    .port1_enable     (1'b0),
    .port1_address    (9'd0),
    .port1_read_data  ()
  );

  // read words, shared by the detection read and the tracker re-read
  logic [95:0] channel_word;
  logic [63:0] covariance_word;

  assign channel_word = {channel_read[2], channel_read[1], channel_read[0]};
  assign covariance_word = decision_impulse ? {impulse_read[1], impulse_read[0]}
                                            : {background_read[1], background_read[0]};

  // impulse detector
  nsd_impulse u_impulse (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .in_valid         (carrier_valid),
    .in_active        (carrier_active),
    .in_first         (carrier_first),
    .in_last          (carrier_last),
    .in_y1_re         (carrier_data[15:0]),
    .in_y1_im         (carrier_data[31:16]),
    .in_y2_re         (carrier_data[47:32]),
    .in_y2_im         (carrier_data[63:48]),
    .in_threshold     (ingest_threshold),
    .in_count         (ingest_count),
    .var_r11          (variance_data[15:0]),
    .var_r22          (variance_data[31:16]),
    .decision_valid   (decision_valid),
    .decision_impulse (decision_impulse)
  );

  assign impulse_flag = decision_impulse;

  // detection clock
  logic detect_clock_enable;
  logic detect_clk;

  nsd_clock_gate u_detect_gate (
    .clk       (clk),
    .enable    (detect_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (detect_clk)
  );

  // sequencer
  logic [2:0]  whiten_phase;
  logic        whiten_valid;
  logic        whiten_out_valid;
  logic [8:0]  maxlog_index;
  logic        maxlog_last;
  logic        maxlog_decision_valid;
  logic [8:0]  maxlog_decision_index;
  logic [3:0]  maxlog_decision_bits;
  logic        credit_return;
  logic        tracker_valid;
  logic [8:0]  tracker_index;
  logic [3:0]  tracker_bits;
  logic        tracker_write_valid;
  logic [8:0]  tracker_write_index;
  logic [15:0] tracker_r11;
  logic [15:0] tracker_r22;
  logic [15:0] tracker_r12_re;
  logic [15:0] tracker_r12_im;
  logic [8:0]  read_limit;

  nsd_sequencer #(
    .WHITEN_LATENCY  (WHITEN_LATENCY),
    .MAXLOG_LATENCY  (MAXLOG_LATENCY),
    .TRACKER_LATENCY (TRACKER_LATENCY),
    .REREAD_OFFSET   (REREAD_OFFSET),
    .WRITE_OFFSET    (WRITE_OFFSET),
    .FIFO_DEPTH      (FIFO_DEPTH)
  ) u_sequencer (
    .clk                   (clk),
    .detect_clk            (detect_clk),
    .rst_n                 (core_rst_n),
    .detect_clock_enable   (detect_clock_enable),
    .symbol_complete       (symbol_complete),
    .symbol_first_active   (symbol_first_active),
    .decision_valid        (decision_valid),
    .decision_impulse      (decision_impulse),
    .detect_mask           (detect_mask),
    .detect_busy           (detect_busy),
    .sweep_busy            (init_busy),
    .sweep_write_next      (sweep_write_next),
    .sweep_address_next    (sweep_address_next),
    .sweep_value           (sweep_value),
    .credit_return         (credit_return),
    .whiten_phase          (whiten_phase),
    .whiten_valid          (whiten_valid),
    .whiten_out_valid      (whiten_out_valid),
    .maxlog_index          (maxlog_index),
    .maxlog_last           (maxlog_last),
    .maxlog_decision_valid (maxlog_decision_valid),
    .maxlog_decision_index (maxlog_decision_index),
    .maxlog_decision_bits  (maxlog_decision_bits),
    .tracker_valid         (tracker_valid),
    .tracker_index         (tracker_index),
    .tracker_bits          (tracker_bits),
    .tracker_write_valid   (tracker_write_valid),
    .tracker_write_index   (tracker_write_index),
    .tracker_r11           (tracker_r11),
    .tracker_r22           (tracker_r22),
    .tracker_r12_re        (tracker_r12_re),
    .tracker_r12_im        (tracker_r12_im),
    .background_enable     (background_enable),
    .impulse_enable        (impulse_enable),
    .covariance_write      (covariance_write),
    .covariance_address    (covariance_address),
    .covariance_data       (covariance_data),
    .read_enable           (read_enable),
    .read_address          (read_address),
    .writeback_pointer     (writeback_pointer),
    .read_limit            (read_limit)
  );

  // whitening and QR
  logic signed [15:0] q_r11;
  logic signed [15:0] q_r12_re;
  logic signed [15:0] q_r12_im;
  logic signed [15:0] q_r22_re;
  logic signed [15:0] q_r22_im;
  logic signed [15:0] q_z1_re;
  logic signed [15:0] q_z1_im;
  logic signed [15:0] q_z2_re;
  logic signed [15:0] q_z2_im;

  nsd_whiten_qr #(
    .MULTIPLIERS (nsd_pkg::MULTIPLIERS)
  ) u_whiten_qr (
    .clk       (detect_clk),
    .rst_n     (core_rst_n),
    .phase     (whiten_phase),
    .in_valid  (whiten_valid),
    .y1_re     (symbol_read[0][15:0]),
    .y1_im     (symbol_read[0][31:16]),
    .y2_re     (symbol_read[1][15:0]),
    .y2_im     (symbol_read[1][31:16]),
    .h11_re    (channel_word[11:0]),
    .h11_im    (channel_word[23:12]),
    .h12_re    (channel_word[35:24]),
    .h12_im    (channel_word[47:36]),
    .h21_re    (channel_word[59:48]),
    .h21_im    (channel_word[71:60]),
    .h22_re    (channel_word[83:72]),
    .h22_im    (channel_word[95:84]),
    .r11       (covariance_word[15:0]),
    .r22       (covariance_word[31:16]),
    .r12_re    (covariance_word[47:32]),
    .r12_im    (covariance_word[63:48]),
    .out_valid (whiten_out_valid),
    .q_r11     (q_r11),
    .q_r12_re  (q_r12_re),
    .q_r12_im  (q_r12_im),
    .q_r22_re  (q_r22_re),
    .q_r22_im  (q_r22_im),
    .q_z1_re   (q_z1_re),
    .q_z1_im   (q_z1_im),
    .q_z2_re   (q_z2_re),
    .q_z2_im   (q_z2_im)
  );

  // max-log detector and output FIFO
  nsd_maxlog #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_maxlog (
    .clk            (detect_clk),
    .port_clk       (clk),
    .rst_n          (core_rst_n),
    .in_valid       (whiten_out_valid),
    .in_index       (maxlog_index),
    .in_last        (maxlog_last),
    .q_r11          (q_r11),
    .q_r12_re       (q_r12_re),
    .q_r12_im       (q_r12_im),
    .q_r22_re       (q_r22_re),
    .q_r22_im       (q_r22_im),
    .q_z1_re        (q_z1_re),
    .q_z1_im        (q_z1_im),
    .q_z2_re        (q_z2_re),
    .q_z2_im        (q_z2_im),
    .llr_scale      (detect_llr_scale),
    .decision_valid (maxlog_decision_valid),
    .decision_index (maxlog_decision_index),
    .decision_bits  (maxlog_decision_bits),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .llr_index      (llr_index),
    .llr_last       (llr_last),
    .llr_data       (llr_data),
    .credit_return  (credit_return)
  );

  // covariance tracker
  logic [3:0] tracker_shift;

  assign tracker_shift = decision_impulse ? detect_forget_impulse : detect_forget_background;

  nsd_covtrack u_covtrack (
    .clk       (detect_clk),
    .rst_n     (core_rst_n),
    .in_valid  (tracker_valid),
    .in_index  (tracker_index),
    .in_bits   (tracker_bits),
    .in_shift  (tracker_shift),
    .y1_re     (symbol_read[0][15:0]),
    .y1_im     (symbol_read[0][31:16]),
    .y2_re     (symbol_read[1][15:0]),
    .y2_im     (symbol_read[1][31:16]),
    .h11_re    (channel_word[11:0]),
    .h11_im    (channel_word[23:12]),
    .h12_re    (channel_word[35:24]),
    .h12_im    (channel_word[47:36]),
    .h21_re    (channel_word[59:48]),
    .h21_im    (channel_word[71:60]),
    .h22_re    (channel_word[83:72]),
    .h22_im    (channel_word[95:84]),
    .r11       (covariance_word[15:0]),
    .r22       (covariance_word[31:16]),
    .r12_re    (covariance_word[47:32]),
    .r12_im    (covariance_word[63:48]),
    .wr_valid  (tracker_write_valid),
    .wr_index  (tracker_write_index),
    .wr_r11    (tracker_r11),
    .wr_r22    (tracker_r22),
    .wr_r12_re (tracker_r12_re),
    .wr_r12_im (tracker_r12_im)
  );

  // channel port
  nsd_channel_port u_channel_port (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .chan_valid        (chan_valid),
    .chan_index        (chan_index),
    .chan_data         (chan_data),
    .chan_ready        (chan_ready),
    .writeback_pointer (writeback_pointer),
    .read_limit        (read_limit),
    .memory_write      (channel_write),
    .memory_address    (channel_address),
    .memory_data       (channel_data)
  );

  // Port 1 must never read the address that port 0 writes in the same cycle. The
  // macros of each group share every port signal, and u_bgcov1, u_imcov0 and u_imcov1
  // never read on port 1.
  always @(posedge clk) begin
    if (core_rst_n) begin
      symbol_buffer_collision: assert (!(buffer_write & read_enable & buffer_address == read_address));
      channel_collision: assert (!(channel_write & read_enable & channel_address == read_address));
      variance_collision: assert (!(background_enable & covariance_write & variance_read & covariance_address == variance_address));
    end
  end

endmodule
