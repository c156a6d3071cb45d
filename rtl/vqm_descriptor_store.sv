// ============================================================================
// vqm_descriptor_store.sv : descriptor SRAM with write buffer and bypass
// ============================================================================

module vqm_descriptor_store #(
  parameter  int WIDTH   = 13,
  parameter  int ENTRIES = 4,
  localparam int INDEX   = $clog2(ENTRIES),
  localparam int COUNT   = INDEX + 1
) (
  input  logic             clk,
  input  logic             rst,

  // Access at the next edge
  input  logic             read_select,
  input  logic             read_enable,
  input  logic             read_late,
  input  logic [7:0]       read_queue,

  // Word of the read, in the cycle after it
  output logic [WIDTH-1:0] read_word,

  // New words
  input  logic             push_a_valid,
  input  logic [7:0]       push_a_queue,
  input  logic [WIDTH-1:0] push_a_word,
  input  logic             push_b_valid,
  input  logic [7:0]       push_b_queue,
  input  logic [WIDTH-1:0] push_b_word,

  // Buffer state
  output logic [COUNT-1:0] free_entries,
  output logic             buffer_empty,
  output logic             drained
);

  // ==========================================================================
  // Write buffer, a ring from the oldest entry on
  // ==========================================================================

  // New words go in behind the entries held, the second behind the first.
  // A drain only moves the oldest pointer, so the place of a new word does
  // not depend on the drain, and no entry's enable waits for the pins.
  logic [7:0]       entry_queue [ENTRIES];
  logic [WIDTH-1:0] entry_word  [ENTRIES];
  logic [INDEX-1:0] oldest;
  logic [COUNT-1:0] used;
  logic [INDEX-1:0] place_a;
  logic [INDEX-1:0] place_b;
  logic             drain;

  assign place_a      = oldest + INDEX'(used);
  assign place_b      = place_a + INDEX'(push_a_valid ? 1 : 0);
  assign free_entries = COUNT'(ENTRIES) - used;
  assign buffer_empty = (used == '0);

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (push_b_valid && place_b == INDEX'(i)) begin
        entry_queue[i] <= push_b_queue;
        entry_word[i]  <= push_b_word;
      end else if (push_a_valid && place_a == INDEX'(i)) begin
        entry_queue[i] <= push_a_queue;
        entry_word[i]  <= push_a_word;
      end
    end
  end

  // A cycle whose read is known from flip-flops (read_select) never drains,
  // and the SRAM address follows that select, while the pins may still
  // qualify the read's enable. A read that depends on the pins outside such
  // a cycle (read_late) takes the cycle from the drain at the last select.
  logic drain_early;

  assign drain_early = ~read_select & (used != '0);
  assign drain       = drain_early & ~read_late;
  assign drained     = drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest <= '0;
      used   <= '0;
    end else begin
      oldest <= oldest + INDEX'(drain ? 1 : 0);
      used   <= used + COUNT'(push_a_valid ? 1 : 0) + COUNT'(push_b_valid ? 1 : 0) - COUNT'(drain ? 1 : 0);
    end
  end

  // ==========================================================================
  // SRAM
  // ==========================================================================

  // Bits above the word are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] sram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] sram_write_data;

  logic [7:0]  early_address;

  assign sram_write_data = 64'(entry_word[oldest]);
  assign early_address   = read_select ? read_queue : entry_queue[oldest];

  vqm_desc_sram u_sram (
    .clk        (clk),
    .enable     (read_enable | read_late | drain_early),
    .write      (drain),
    .address    (read_late ? read_queue : early_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // ==========================================================================
  // Bypass
  // ==========================================================================

  // Each entry's match is resolved at the read's own edge, against the
  // queue that the entry holds after it, and registered. A read cycle never
  // drains, so the entries that are valid after the edge, and their order,
  // are known before it from the buffer's own state and are registered too,
  // as a valid bit and the set of younger entries for each entry. The
  // youngest valid match is then one level of logic on flip-flops while the
  // SRAM is read, so only the final select follows the SRAM output. A search
  // by age from the oldest pointer took 16 levels from that pointer to the
  // tiles' link requests with eight entries. The registers load in every
  // cycle: the word is used only in the cycle after a read.
  logic [7:0]         after_queue [ENTRIES];
  logic [ENTRIES-1:0] match;
  logic [COUNT-1:0]   used_after;
  logic [INDEX-1:0]   age_after [ENTRIES];
  logic [ENTRIES-1:0] valid_after;
  logic [ENTRIES-1:0] younger_after [ENTRIES];
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] younger [ENTRIES];
  logic [ENTRIES-1:0] hit;
  logic               buffer_hit;
  logic [WIDTH-1:0]   buffer_word;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (push_b_valid && place_b == INDEX'(i)) begin
        after_queue[i] = push_b_queue;
      end else if (push_a_valid && place_a == INDEX'(i)) begin
        after_queue[i] = push_a_queue;
      end else begin
        after_queue[i] = entry_queue[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] <= (after_queue[i] == read_queue);
    end
  end

  // Entries valid after the edge, and their order
  assign used_after = used + COUNT'(push_a_valid ? 1 : 0) + COUNT'(push_b_valid ? 1 : 0);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      age_after[i]   = INDEX'(i) - oldest;
      valid_after[i] = COUNT'(age_after[i]) < used_after;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        younger_after[i][j] = valid_after[j] & (age_after[j] > age_after[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    valid <= valid_after;
    for (int i = 0; i < ENTRIES; i++) begin
      younger[i] <= younger_after[i];
    end
  end

  // Youngest valid match
  assign hit = match & valid;

  always_comb begin
    buffer_hit  = |hit;
    buffer_word = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (hit[i] && (hit & younger[i]) == '0) begin
        buffer_word = buffer_word | entry_word[i];
      end
    end
  end

  assign read_word = buffer_hit ? buffer_word : sram_read_data[WIDTH-1:0];

endmodule
