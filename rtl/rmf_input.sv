// Spectral input
module rmf_input (
  input  logic        clk,
  input  logic        rst_n,

  // Spectral stream
  input  logic        sp_valid,
  output logic        sp_ready,
  input  logic        sp_sow,
  input  logic [31:0] sp_data,

  // Window events
  output logic        window_open,
  output logic        sow_err,
  output logic        nosow_err,

  // Banks for the sequencer
  output logic        bank_full,
  output logic        focus_bank,
  input  logic        bank_take,
  input  logic        bank_release,
  input  logic        release_bank,

  // Sample writes to the partitions
  output logic [3:0]  wr_en,
  output logic        wr_bank,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data
);

  localparam int DEPTH = 8;
  localparam logic [10:0] LAST_SAMPLE = 11'd2047;

  typedef enum logic [1:0] {
    BANK_FREE,
    BANK_FILLING,
    BANK_FULL,
    BANK_FOCUS
  } bank_state_t;

  typedef struct packed {
    logic        sow;
    logic [31:0] data;
  } sample_t;

  logic        accept;
  sample_t     fifo [DEPTH];
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic        pop;

  logic        port_open;
  logic [10:0] port_count;

  sample_t     head;
  logic        head_valid;
  logic        fill_open;
  logic [10:0] fill_count;
  logic        fill_bank;
  logic        new_bank;
  logic        head_write;
  logic        head_wait;
  logic        head_start;
  logic        head_done;

  bank_state_t bank_state [2];

  // Take a sample whenever the FIFO has room
  assign accept = sp_valid && sp_ready;

  // Write the free entry every cycle, so only the pointer waits for sp_valid
  always_ff @(posedge clk) begin
    if (sp_ready) begin
      fifo[write_ptr] <= {sp_sow, sp_data};
    end
  end

  assign count_next = count + 4'(accept) - 4'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      sp_ready <= 1'b0;
    end else begin
      if (accept) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      count <= count_next;
      sp_ready <= count_next != 4'(DEPTH);
    end
  end

  // Follow the windows as accepted, for their configuration and error flags
  assign window_open = accept && sp_sow && !port_open;
  assign sow_err = accept && sp_sow && port_open;
  assign nosow_err = accept && !sp_sow && !port_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_open <= 1'b0;
      port_count <= '0;
    end else if (accept) begin
      if (sp_sow) begin
        port_open <= 1'b1;
        port_count <= 11'd1;
      end else if (port_open) begin
        port_count <= port_count + 11'd1;
        if (port_count == LAST_SAMPLE) begin
          port_open <= 1'b0;
        end
      end
    end
  end

  // Write the head sample into its bank, or drop it outside a window
  assign head = fifo[read_ptr];
  assign head_valid = count != 4'd0;
  assign head_start = head.sow && !fill_open;
  assign head_wait = head_start && bank_state[new_bank] != BANK_FREE;
  assign pop = head_valid && !head_wait;
  assign head_write = pop && (head.sow || fill_open);
  assign head_done = head_write && !head.sow && fill_count == LAST_SAMPLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_open <= 1'b0;
      fill_count <= '0;
      fill_bank <= 1'b0;
      new_bank <= 1'b0;
    end else if (head_write) begin
      if (head.sow) begin
        fill_open <= 1'b1;
        fill_count <= 11'd1;
      end else begin
        fill_count <= fill_count + 11'd1;
        if (fill_count == LAST_SAMPLE) begin
          fill_open <= 1'b0;
        end
      end
      if (head_start) begin
        fill_bank <= new_bank;
        new_bank <= !new_bank;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= '0;
      wr_bank <= 1'b0;
      wr_addr <= '0;
      wr_data <= '0;
    end else begin
      wr_en <= '0;
      if (head_write) begin
        wr_en[head.sow ? 2'd0 : fill_count[4:3]] <= 1'b1;
        wr_bank <= head_start ? new_bank : fill_bank;
        wr_addr <= head.sow ? 9'd0 : {fill_count[2:0], fill_count[10:5]};
        wr_data <= head.data;
      end
    end
  end

  // Hand full banks to the sequencer in the order they filled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      focus_bank <= 1'b0;
    end else if (bank_take) begin
      focus_bank <= !focus_bank;
    end
  end

  assign bank_full = bank_state[focus_bank] == BANK_FULL;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_state[b] <= BANK_FREE;
      end else if (head_write && head_start && new_bank == 1'(b)) begin
        bank_state[b] <= BANK_FILLING;
      end else if (head_done && fill_bank == 1'(b)) begin
        bank_state[b] <= BANK_FULL;
      end else if (bank_take && focus_bank == 1'(b)) begin
        bank_state[b] <= BANK_FOCUS;
      end else if (bank_release && release_bank == 1'(b)) begin
        bank_state[b] <= BANK_FREE;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(bank_take && !bank_full)) else $error("bank taken before it was full");
      assert (!(bank_release && bank_state[release_bank] != BANK_FOCUS)) else $error("bank released while not focused");
    end
  end

endmodule
