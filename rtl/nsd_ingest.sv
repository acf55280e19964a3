// FFT ingest. Every carrier is sampled into the port register, and in that cycle its
// index is checked against the symbol in progress and against the write-back pointer of
// the symbol in detection. A taken carrier moves to the buffer stage one cycle later,
// where it is written into the symbol buffer, reads its background variance and feeds
// the impulse detector. Framing errors and overruns drop the symbol and leave ingest in
// discard until the next index 0.

module nsd_ingest (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fft_valid,
  input  logic [8:0]   fft_index,
  input  logic [63:0]  fft_data,

  input  logic         sweep_busy,
  input  logic [9:0]   writeback_pointer,
  input  logic [511:0] ingest_mask,

  output logic         buffer_write,
  output logic [8:0]   buffer_address,
  output logic [63:0]  buffer_data,

  output logic         variance_read,
  output logic [8:0]   variance_address,

  output logic         carrier_valid,
  output logic         carrier_active,
  output logic         carrier_first,
  output logic         carrier_last,
  output logic [63:0]  carrier_data,

  output logic         symbol_start,
  output logic         symbol_complete,
  output logic [9:0]   symbol_first_active,
  output logic         ingest_active,
  output logic         event_frame_error,
  output logic         event_overrun
);

  // port register
  logic       port_valid;
  logic [8:0] port_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= fft_valid;
  end

  logic [63:0] port_data;

  always_ff @(posedge clk) begin
    port_index <= fft_index;
    port_data <= fft_data;
  end

  // index state: inside a symbol, idle after one, or discard
  logic       in_symbol;
  logic       idle;
  logic [8:0] expected_index;
  logic       expected_last;

  // index check
  logic index_zero;
  logic index_expected;
  logic zero_allowed;
  logic expected_allowed;
  logic checked;
  logic take;
  logic overrun;
  logic frame_error;

  assign index_zero = port_index == 9'd0;
  assign index_expected = in_symbol & (port_index == expected_index);

  // Carrier k may overwrite the buffer and read its variance only when every active
  // carrier up to k of the symbol in detection has been written back.
  assign zero_allowed = writeback_pointer != 10'd0;
  assign expected_allowed = {1'b0, expected_index} < writeback_pointer;

  assign checked = port_valid & ~sweep_busy;
  assign take = checked & (index_zero ? zero_allowed : index_expected & expected_allowed);
  assign overrun = checked & (index_zero ? ~zero_allowed : index_expected & ~expected_allowed);
  assign frame_error = checked & ((in_symbol & ~index_expected) | (idle & ~index_zero));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_symbol <= 1'b0;
      idle <= 1'b0;
      expected_index <= '0;
      expected_last <= 1'b0;
    end else if (sweep_busy) begin
      in_symbol <= 1'b0;
      idle <= 1'b0;
    end else if (take) begin
      in_symbol <= ~(index_expected & expected_last);
      idle <= index_expected & expected_last;
      expected_index <= port_index + 9'd1;
      expected_last <= port_index == 9'd510;
    end else if (overrun | frame_error) begin
      in_symbol <= 1'b0;
      idle <= 1'b0;
    end
  end

  assign ingest_active = in_symbol;

  // shadow copy loads
  assign symbol_start = take & index_zero;
  assign symbol_complete = take & index_expected & expected_last;

  // buffer stage, one cycle behind the port register
  // The impulse detector is fed from here rather than from the port register, so that
  // carrier 0 of a symbol already sees the ingest copy that its start has loaded.
  logic buffer_first;
  logic buffer_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      buffer_write <= 1'b0;
    else
      buffer_write <= take;
  end

  always_ff @(posedge clk) begin
    buffer_address <= port_index;
    buffer_data <= port_data;
    buffer_first <= index_zero;
    buffer_last <= index_expected & expected_last;
  end

  // First active carrier of the symbol in ingest, by the mask that it is taken and
  // detected with (512 while none is seen). With symbol_complete it also counts the
  // carrier in the buffer stage and carrier 511, so that the write-back pointer can
  // take it at the edge that ends the symbol.
  logic [9:0] first_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      first_seen <= 10'd512;
    else if (carrier_valid & carrier_first)
      first_seen <= carrier_active ? 10'd0 : 10'd512;
    else if (carrier_valid & carrier_active & first_seen[9])
      first_seen <= {1'b0, buffer_address};
  end

  assign symbol_first_active = ~first_seen[9] ? first_seen
                             : carrier_valid & carrier_active ? {1'b0, buffer_address}
                             : ingest_mask[511] ? 10'd511 : 10'd512;

  // variance read on u_bgcov0 port 1, sampled at the next edge
  assign variance_read = buffer_write;
  assign variance_address = buffer_address;

  // impulse detector feed
  assign carrier_valid = buffer_write;
  assign carrier_active = ingest_mask[buffer_address];
  assign carrier_first = buffer_first;
  assign carrier_last = buffer_last;
  assign carrier_data = buffer_data;

  // counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_frame_error <= 1'b0;
      event_overrun <= 1'b0;
    end else begin
      event_frame_error <= frame_error;
      event_overrun <= overrun;
    end
  end

endmodule
