// Image output
module rmf_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Magnitudes in beam order, flags on odd beams
  input  logic        mag_valid,
  input  logic [1:0]  mag_flags,
  input  logic [15:0] mag_value,

  // Line FIFO reservations
  input  logic        reserve,
  output logic        room,
  output logic        popped,
  output logic        window_done,

  // Image stream
  output logic        img_valid,
  input  logic        img_ready,
  output logic        img_sow,
  output logic        img_eol,
  output logic [31:0] img_data
);

  localparam int DEPTH = 32;
  localparam int ENTRY_BITS = 34;

  // Word flags: 00 none, 10 first word of a window, 01 end of line, 11 end of window
  typedef struct packed {
    logic [1:0]  flags;
    logic [31:0] data;
  } entry_t;

  logic        odd_beam;
  logic [15:0] even_mag;
  logic        write;
  entry_t      write_entry;
  logic [5:0]  write_ptr;
  logic [5:0]  read_ptr;
  logic [5:0]  read_next;
  logic [DEPTH-1:0] read_select;
  entry_t      head;
  logic        holding;
  logic        pop;
  logic [5:0]  reserved;
  logic        out_eow;
  logic        transfer;
  entry_t [DEPTH-1:0] storage;
  logic [DEPTH-1:0] entry_clk;

  // Pack beams 2k and 2k+1 into word k
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_beam <= 1'b0;
    end else if (mag_valid) begin
      odd_beam <= !odd_beam;
    end
  end

  always_ff @(posedge clk) begin
    if (mag_valid && !odd_beam) begin
      even_mag <= mag_value;
    end
  end

  assign write = mag_valid && odd_beam;
  assign write_entry = {mag_flags, mag_value, even_mag};

  // Clock each word only when it is written
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    rmf_clock_gate u_gate (
      .clk       (clk),
      .enable    (write && (write_ptr[4:0] == 5'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    entry_t word;

    always_ff @(posedge entry_clk[i]) begin
      word <= write_entry;
    end

    assign storage[i] = word;
  end

  // Select the oldest word through a one-hot decode of its pointer. Each
  // bit is one wide OR, which synthesis builds as a tree, not as a chain
  // through the entries.
  for (genvar i = 0; i < DEPTH; i++) begin : g_select
    assign read_select[i] = read_ptr[4:0] == 5'(i);
  end

  for (genvar b = 0; b < ENTRY_BITS; b++) begin : g_read
    logic [DEPTH-1:0] column;

    for (genvar i = 0; i < DEPTH; i++) begin : g_column
      assign column[i] = storage[i][b] & read_select[i];
    end

    assign head[b] = |column;
  end

  // Move the oldest word to the output register. The pointers carry a wrap
  // bit, so words are held whenever they differ. img_ready comes late in
  // the cycle, so it reaches only the read pointer and the output register.
  assign holding = write_ptr != read_ptr;
  assign transfer = img_valid && img_ready;
  assign pop = holding && (!img_valid || img_ready);
  assign read_next = read_ptr + 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 6'd1;
      end
      if (pop) begin
        read_ptr <= read_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      img_valid <= 1'b0;
      img_sow <= 1'b0;
      img_eol <= 1'b0;
      out_eow <= 1'b0;
      img_data <= '0;
    end else if (pop) begin
      img_valid <= 1'b1;
      img_sow <= head.flags == 2'b10;
      img_eol <= head.flags[0];
      out_eow <= head.flags == 2'b11;
      img_data <= head.data;
    end else if (img_ready) begin
      img_valid <= 1'b0;
    end
  end

  // Register the pop and the end of a window for the counters behind
  // them. Their counts lag a cycle, which only holds back a reservation
  // or a slice start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      popped <= 1'b0;
      window_done <= 1'b0;
    end else begin
      popped <= pop;
      window_done <= transfer && out_eow;
    end
  end

  // Count words held or on their way, so the readout never overruns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 6'(reserve) - 6'(popped);
    end
  end

  assign room = reserved != 6'(DEPTH);

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(write && 6'(write_ptr - read_ptr) == 6'(DEPTH))) else $error("line FIFO overrun");
      assert (!(reserve && !room)) else $error("line FIFO reservation without room");
    end
  end

endmodule
