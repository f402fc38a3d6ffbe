// Focus sequencer
module rmf_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,

  // Coefficient unit
  input  logic       seeds_ready,
  input  logic       slice_first,
  input  logic       slice_last,

  // Input banks
  input  logic       bank_full,
  input  logic       focus_bank,
  output logic       bank_take,
  output logic       bank_release,
  output logic       release_bank,

  // Words that left the line FIFO storage, a cycle late
  input  logic       word_pop,

  // Flags of the line that bin 7 completes
  output logic       line_first,
  output logic       line_last,

  // Partitions
  output logic       ctl_go,
  output logic       ctl_bank,
  output logic [2:0] ctl_bin
);

  localparam int LINE_WORDS = 32;
  localparam int RELEASE_DELAY = 80;

  logic [2:0] bin;
  logic [5:0] spacing;
  logic       running_bank;
  logic       running_first;
  logic       running_last;
  logic [6:0] committed;
  logic       release_pending;
  logic [6:0] release_count;
  logic       slice_start;
  logic       window_start;
  logic       start_allowed;
  logic       issue;

  // Issue a bin every 64 cycles at most, once its seeds are written.
  // A slice starts only when the line FIFO can take every word of the
  // previous line still to come, so its readout ends before bin 1 needs port A.
  assign slice_start = bin == 3'd0;
  assign window_start = slice_start && slice_first;
  assign start_allowed = !slice_start || (committed <= 7'(LINE_WORDS) && (!slice_first || (bank_full && enable)));
  assign issue = spacing == 6'd0 && seeds_ready && start_allowed;
  assign bank_take = issue && window_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_go <= 1'b0;
      ctl_bank <= 1'b0;
      ctl_bin <= '0;
      bin <= '0;
      spacing <= '0;
      running_bank <= 1'b0;
    end else begin
      ctl_go <= issue;
      if (issue) begin
        ctl_bin <= bin;
        ctl_bank <= window_start ? focus_bank : running_bank;
        bin <= bin + 3'd1;
        spacing <= 6'd63;
      end else if (spacing != 6'd0) begin
        spacing <= spacing - 6'd1;
      end
      if (bank_take) begin
        running_bank <= focus_bank;
      end
    end
  end

  // Carry the slice flags to its line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_first <= 1'b0;
      running_last <= 1'b0;
      line_first <= 1'b0;
      line_last <= 1'b0;
    end else if (issue) begin
      if (slice_start) begin
        running_first <= slice_first;
        running_last <= slice_last;
      end
      if (bin == 3'd7) begin
        line_first <= running_first;
        line_last <= running_last;
      end
    end
  end

  // Count the words of issued lines that have not left the FIFO storage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= '0;
    end else begin
      committed <= committed + ((issue && slice_start) ? 7'(LINE_WORDS) : 7'd0) - 7'(word_pop);
    end
  end

  // Free the bank once the last read of the window's last bin is done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
      release_count <= '0;
      release_bank <= 1'b0;
    end else if (issue && bin == 3'd7 && running_last) begin
      release_pending <= 1'b1;
      release_count <= 7'(RELEASE_DELAY - 1);
      release_bank <= running_bank;
    end else if (release_pending) begin
      release_count <= release_count - 7'd1;
      if (release_count == 7'd0) begin
        release_pending <= 1'b0;
      end
    end
  end

  assign bank_release = release_pending && release_count == 7'd0;

endmodule
