// Detection sequencer. The impulse decision starts a 6-cycle slot, and in phase 0 of each
// slot the next active carrier is issued when the output FIFO has a credit for it. Every
// later access of that carrier (tracker re-read, covariance write-back) sits at a fixed
// offset from its issue, so a per-slot history of issued carriers drives the memory
// ports, and the oldest entry not yet written back is the pointer that guards ingest.

module nsd_sequencer #(
  parameter int WHITEN_LATENCY = 57,
  parameter int MAXLOG_LATENCY = 12,
  parameter int TRACKER_LATENCY = 8,
  parameter int REREAD_OFFSET = 70,
  parameter int WRITE_OFFSET = 81,
  parameter int FIFO_DEPTH = 15
) (
  input  logic         clk,
  input  logic         detect_clk,
  input  logic         rst_n,
  output logic         detect_clock_enable,

  // symbol in ingest and its decision
  input  logic         symbol_complete,
  input  logic [9:0]   symbol_first_active,
  input  logic         decision_valid,
  input  logic         decision_impulse,
  input  logic [511:0] detect_mask,
  output logic         detect_busy,

  // initialisation sweep
  input  logic         sweep_busy,
  input  logic         sweep_write_next,
  input  logic [8:0]   sweep_address_next,
  input  logic [15:0]  sweep_value,

  // output credits
  input  logic         credit_return,

  // whitening and QR, max-log detector
  output logic [2:0]   whiten_phase,
  output logic         whiten_valid,
  input  logic         whiten_out_valid,
  output logic [8:0]   maxlog_index,
  output logic         maxlog_last,
  input  logic         maxlog_decision_valid,
  input  logic [8:0]   maxlog_decision_index,
  input  logic [3:0]   maxlog_decision_bits,

  // covariance tracker
  output logic         tracker_valid,
  output logic [8:0]   tracker_index,
  output logic [3:0]   tracker_bits,
  input  logic         tracker_write_valid,
  input  logic [8:0]   tracker_write_index,
  input  logic [15:0]  tracker_r11,
  input  logic [15:0]  tracker_r22,
  input  logic [15:0]  tracker_r12_re,
  input  logic [15:0]  tracker_r12_im,

  // port 0 of the covariance sets
  output logic         background_enable,
  output logic         impulse_enable,
  output logic         covariance_write,
  output logic [8:0]   covariance_address,
  output logic [63:0]  covariance_data,

  // port 1 of the symbol buffer and the channel memory
  output logic         read_enable,
  output logic [8:0]   read_address,

  // guards for ingest and the channel port
  output logic [9:0]   writeback_pointer,
  output logic [8:0]   read_limit
);

  localparam int SLOT = 6;
  localparam int STAGES = (WRITE_OFFSET + SLOT - 1) / SLOT;
  localparam int CREDIT_BITS = $clog2(FIFO_DEPTH + 1);

  // offsets from the cycle that drives a carrier's detection read
  localparam int WHITEN_IN_OFFSET = 2;
  localparam int WHITEN_OUT_OFFSET = WHITEN_IN_OFFSET + WHITEN_LATENCY;
  localparam int DECISION_OFFSET = WHITEN_OUT_OFFSET + MAXLOG_LATENCY;
  localparam int TRACKER_IN_OFFSET = REREAD_OFFSET + 2;
  localparam int TRACKER_OUT_OFFSET = TRACKER_IN_OFFSET + TRACKER_LATENCY;

  // A carrier issued in phase 0 enters history stage 0 at the end of that cycle, so it
  // is in stage q for offsets 6q+1 to 6q+6, and in phase offset mod 6.
  function automatic int stage_of(int offset);
    return (offset + SLOT - 1) / SLOT - 1;
  endfunction

  function automatic logic [2:0] phase_of(int offset);
    return 3'(offset % SLOT);
  endfunction

  localparam int WHITEN_OUT_STAGE = stage_of(WHITEN_OUT_OFFSET);
  localparam int DECISION_STAGE = stage_of(DECISION_OFFSET);
  localparam int REREAD_REQUEST_STAGE = stage_of(REREAD_OFFSET - 1);
  localparam int TRACKER_IN_STAGE = stage_of(TRACKER_IN_OFFSET);
  localparam int TRACKER_OUT_STAGE = stage_of(TRACKER_OUT_OFFSET);
  localparam int WRITE_REQUEST_STAGE = stage_of(WRITE_OFFSET - 1);

  localparam logic [2:0] WHITEN_OUT_PHASE = phase_of(WHITEN_OUT_OFFSET);
  localparam logic [2:0] DECISION_PHASE = phase_of(DECISION_OFFSET);
  localparam logic [2:0] REREAD_REQUEST_PHASE = phase_of(REREAD_OFFSET - 1);
  localparam logic [2:0] TRACKER_IN_PHASE = phase_of(TRACKER_IN_OFFSET);
  localparam logic [2:0] TRACKER_OUT_PHASE = phase_of(TRACKER_OUT_OFFSET);
  localparam logic [2:0] WRITE_REQUEST_PHASE = phase_of(WRITE_OFFSET - 1);
  localparam logic [2:0] WRITE_PHASE = phase_of(WRITE_OFFSET);

  // symbol state
  logic pending;
  logic running;
  logic scan_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      scan_start <= 1'b0;
    end else begin
      if (symbol_complete)
        pending <= 1'b1;
      else if (decision_valid)
        pending <= 1'b0;
      scan_start <= symbol_complete;
    end
  end

  assign detect_busy = pending | running;
  assign detect_clock_enable = decision_valid | running;

  // next active carrier
  // Only words with an active carrier are loaded, and the next word is loaded while
  // the current carrier waits for its slot, so no gap in the mask costs a slot.
  logic [15:0] word_any;
  logic [15:0] pending_words;
  logic [15:0] word_pick;
  logic [31:0] picked_word;
  logic [3:0]  picked_number;
  logic [31:0] word_bits;
  logic [3:0]  word_number;
  logic [31:0] bit_pick;
  logic [4:0]  picked_bit;
  logic [31:0] remaining_bits;
  logic        next_valid;
  logic [8:0]  next_index;
  logic        next_last;
  logic [8:0]  last_read;
  logic        exhausted;
  logic        issue;
  logic        refill;
  logic        extract;
  logic        load;

  for (genvar word = 0; word < 16; word++) begin : mask_word
    assign word_any[word] = |detect_mask[32*word +: 32];
  end

  assign word_pick = pending_words & (~pending_words + 16'd1);
  assign bit_pick = word_bits & (~word_bits + 32'd1);
  assign remaining_bits = word_bits & ~bit_pick;

  always_comb begin
    picked_word = '0;
    picked_number = '0;
    for (int word = 0; word < 16; word++) begin
      if (word_pick[word]) begin
        picked_word = picked_word | detect_mask[32*word +: 32];
        picked_number = picked_number | 4'(word);
      end
    end
  end

  always_comb begin
    picked_bit = '0;
    for (int position = 0; position < 32; position++) begin
      if (bit_pick[position])
        picked_bit = picked_bit | 5'(position);
    end
  end

  assign exhausted = pending_words == '0 & word_bits == '0;
  assign refill = ~next_valid | issue;
  assign extract = refill & word_bits != '0;
  assign load = pending_words != '0 & word_bits == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_words <= '0;
      word_bits <= '0;
      word_number <= '0;
      next_valid <= 1'b0;
      next_index <= '0;
      next_last <= 1'b0;
      last_read <= '0;
    end else if (scan_start) begin
      pending_words <= word_any;
      word_bits <= '0;
      next_valid <= 1'b0;
      last_read <= '0;
    end else begin
      if (load) begin
        pending_words <= pending_words & ~word_pick;
        word_bits <= picked_word;
        word_number <= picked_number;
      end
      if (extract) begin
        word_bits <= remaining_bits;
        next_valid <= 1'b1;
        next_index <= {word_number, picked_bit};
        next_last <= remaining_bits == '0 & pending_words == '0;
      end else if (issue) begin
        next_valid <= 1'b0;
      end
      if (issue)
        last_read <= next_index;
    end
  end

  assign read_limit = next_valid ? next_index : last_read;

  // slot phase, started by the decision
  logic [2:0] phase;
  logic       slot_active;
  logic       slot_end;

  assign slot_active = running | decision_valid;
  assign slot_end = slot_active & phase == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      whiten_phase <= 3'd4;
    end else if (slot_active & phase != 3'd5) begin
      phase <= phase + 3'd1;
      whiten_phase <= phase == 3'd1 ? 3'd0 : whiten_phase + 3'd1;
    end else begin
      phase <= '0;
      whiten_phase <= 3'd4;
    end
  end

  // credits
  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_available;
  logic                   first_ready;
  logic                   issue_scheduled;
  logic                   first_issue;
  logic                   read_next;

  assign credit_available = credits != '0 | credit_return;
  assign read_next = running & phase == 3'd5 & next_valid & credit_available;

  // The first read of a symbol goes out in the decision cycle, so its chip selects
  // are the decision flop through a gate or two. Every later one comes from a flop.
  assign first_issue = decision_valid & first_ready;
  assign issue = first_issue | issue_scheduled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(FIFO_DEPTH);
      first_ready <= 1'b0;
      issue_scheduled <= 1'b0;
    end else begin
      credits <= credits - CREDIT_BITS'(issue) + CREDIT_BITS'(credit_return);
      first_ready <= next_valid & credit_available & ~issue;
      issue_scheduled <= read_next;
    end
  end

  // history of issued carriers, one stage per slot
  logic [STAGES-1:0]      stage_valid;
  logic [STAGES-1:0]      stage_last;
  logic [STAGES-1:0][8:0] stage_index;

  always_ff @(posedge detect_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (slot_end) begin
      stage_valid <= {stage_valid[STAGES-2:0], issue};
    end else if (phase == WRITE_PHASE) begin
      stage_valid[STAGES-1] <= 1'b0;
    end
  end

  always_ff @(posedge detect_clk) begin
    if (slot_end) begin
      stage_index <= {stage_index[STAGES-2:0], next_index};
      stage_last <= {stage_last[STAGES-2:0], next_last};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      running <= 1'b0;
    else if (decision_valid)
      running <= 1'b1;
    else if (exhausted & ~next_valid & stage_valid == '0)
      running <= 1'b0;
  end

  // datapath strobes
  assign whiten_valid = phase == 3'd2 & stage_valid[0];
  assign maxlog_index = stage_index[WHITEN_OUT_STAGE];
  assign maxlog_last = stage_last[WHITEN_OUT_STAGE];
  assign tracker_valid = phase == TRACKER_IN_PHASE & stage_valid[TRACKER_IN_STAGE];
  assign tracker_index = stage_index[TRACKER_IN_STAGE];

  always_ff @(posedge detect_clk) begin
    if (maxlog_decision_valid)
      tracker_bits <= maxlog_decision_bits;
  end

  // memory port requests for the next cycle
  logic reread_next;
  logic write_next;
  logic detect_next;

  assign reread_next = phase == REREAD_REQUEST_PHASE & stage_valid[REREAD_REQUEST_STAGE];
  assign write_next = phase == WRITE_REQUEST_PHASE & stage_valid[WRITE_REQUEST_STAGE];
  assign detect_next = read_next | reread_next | write_next;

  logic background_request;
  logic impulse_request;
  logic read_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      background_request <= 1'b0;
      impulse_request <= 1'b0;
      covariance_write <= 1'b0;
      read_request <= 1'b0;
    end else begin
      background_request <= sweep_write_next | detect_next & ~decision_impulse;
      impulse_request <= sweep_write_next | detect_next & decision_impulse;
      covariance_write <= sweep_write_next | write_next;
      read_request <= read_next | reread_next;
    end
  end

  // Addresses fall back to the next carrier, which is what the decision cycle reads.
  always_ff @(posedge clk) begin
    if (sweep_write_next)
      covariance_address <= sweep_address_next;
    else if (write_next)
      covariance_address <= stage_index[WRITE_REQUEST_STAGE];
    else if (reread_next)
      covariance_address <= stage_index[REREAD_REQUEST_STAGE];
    else
      covariance_address <= next_index;
    read_address <= reread_next ? stage_index[REREAD_REQUEST_STAGE] : next_index;
  end

  assign background_enable = background_request | first_issue & ~decision_impulse;
  assign impulse_enable = impulse_request | first_issue & decision_impulse;
  assign read_enable = read_request | first_issue;

  always_ff @(posedge clk) begin
    if (sweep_busy)
      covariance_data <= {32'd0, sweep_value, sweep_value};
    else if (tracker_write_valid)
      covariance_data <= {tracker_r12_im, tracker_r12_re, tracker_r22, tracker_r11};
  end

  // write-back pointer
  logic       oldest_valid;
  logic [8:0] oldest_index;

  always_comb begin
    oldest_valid = 1'b0;
    oldest_index = '0;
    for (int stage = 0; stage < STAGES; stage++) begin
      if (stage_valid[stage]) begin
        oldest_valid = 1'b1;
        oldest_index = stage_index[stage];
      end
    end
  end

  // It follows the stages one cycle late, so it moves only after the write edge. From
  // the end of a symbol to its decision it holds the symbol's first active carrier
  // (512 when none is active): nothing of the symbol is read yet, and a masked carrier
  // is never written back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      writeback_pointer <= 10'd512;
    else if (symbol_complete)
      writeback_pointer <= symbol_first_active;
    else if (pending)
      writeback_pointer <= writeback_pointer;
    else if (~running)
      writeback_pointer <= 10'd512;
    else if (oldest_valid)
      writeback_pointer <= {1'b0, oldest_index};
    else if (next_valid)
      writeback_pointer <= {1'b0, next_index};
    else if (exhausted)
      writeback_pointer <= 10'd512;
    else
      writeback_pointer <= {1'b0, last_read};
  end

  // checks
  logic [6:0] complete_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      complete_delay <= '0;
    else
      complete_delay <= {complete_delay[5:0], symbol_complete};
  end

  always @(posedge clk) begin
    if (rst_n) begin
      // Carrier 511 was in the port register 7 cycles ago, so this read is sampled at
      // the 8th edge after it, against the specification's 9.
      first_read_in_time: assert (!complete_delay[6] | decision_valid & (first_issue | credits == '0 | exhausted & ~next_valid));
      decision_only_when_idle: assert (!(decision_valid & running));
      sweep_only_when_idle: assert (!(sweep_busy & (pending | running)));
      whiten_timing: assert (whiten_out_valid == (phase == WHITEN_OUT_PHASE & stage_valid[WHITEN_OUT_STAGE]));
      decision_timing: assert (maxlog_decision_valid == (phase == DECISION_PHASE & stage_valid[DECISION_STAGE]));
      decision_carrier: assert (!maxlog_decision_valid | maxlog_decision_index == stage_index[DECISION_STAGE]);
      tracker_timing: assert (tracker_write_valid == (phase == TRACKER_OUT_PHASE & stage_valid[TRACKER_OUT_STAGE]));
      tracker_carrier: assert (!tracker_write_valid | tracker_write_index == stage_index[TRACKER_OUT_STAGE]);
      credit_taken: assert (!(issue & credits == '0));
      credit_kept: assert (!(credit_return & ~issue & credits == CREDIT_BITS'(FIFO_DEPTH)));
    end
  end

endmodule
