// Beam accumulator
module rmf_accum
  import rmf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Beams of the four partitions
  input  logic                bm_valid,
  input  logic                bm_last,
  input  logic [5:0]          bm_beam,
  input  logic [3:0][W-1:0]   bm_re,
  input  logic [3:0][W-1:0]   bm_im,

  // Flags of the line read out next
  input  logic                line_first,
  input  logic                line_last,

  // Readout pacing by the line FIFO
  input  logic                room,
  output logic                reserve,

  // Finished beam sums in natural order
  output logic                sum_valid,
  output logic [1:0]          sum_flags,
  output logic signed [W+4:0] sum_re,
  output logic signed [W+4:0] sum_im
);

  localparam int SUM_BITS = W + 5;

  typedef logic signed [SUM_BITS-1:0] sum_t;

  logic                   in_valid;
  logic                   in_last;
  logic [5:0]             in_beam;
  logic [3:0][W-1:0]      in_re;
  logic [3:0][W-1:0]      in_im;

  logic                   bank;
  logic                   first_bin;
  logic                   frame_end;
  logic                   slice_end;
  logic                   accumulate_read;

  logic                   s1_valid;
  logic                   s1_first;
  logic                   s1_bank;
  logic [5:0]             s1_beam;
  logic signed [W:0]      s1_re_low;
  logic signed [W:0]      s1_re_high;
  logic signed [W:0]      s1_im_low;
  logic signed [W:0]      s1_im_high;

  logic                   s2_valid;
  logic                   s2_first;
  logic                   s2_bank;
  logic [5:0]             s2_beam;
  logic signed [W+1:0]    s2_re;
  logic signed [W+1:0]    s2_im;

  logic                   write_en;
  logic [6:0]             write_addr;
  sum_t                   write_re;
  sum_t                   write_im;

  logic                   read_en;
  logic [7:0]             read_addr;
  logic [31:0]            ram_i_data;
  logic [31:0]            ram_q_data;
  sum_t                   read_re;
  sum_t                   read_im;

  logic                   readout_active;
  logic [5:0]             readout_next;
  logic                   readout_bank;
  logic                   readout_first;
  logic                   readout_last;
  logic                   readout_want;
  logic [5:0]             readout_pick;
  logic                   readout_issue;
  logic                   readout_read;
  logic [5:0]             readout_beam;
  logic                   readout_taken;
  logic [1:0]             taken_flags;
  logic                   out_valid;
  logic [1:0]             out_flags;

  // Register the partition beams
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= bm_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_last <= bm_last;
    in_beam <= bm_beam;
    in_re <= bm_re;
    in_im <= bm_im;
  end

  // Track bin 0 and toggle the bank after every slice
  assign frame_end = in_valid && (in_beam == 6'd63);
  assign slice_end = frame_end && in_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank <= 1'b0;
      first_bin <= 1'b1;
    end else if (frame_end) begin
      first_bin <= in_last;
      if (in_last) begin
        bank <= !bank;
      end
    end
  end

  assign accumulate_read = in_valid && !first_bin;

  // Add the four partitions in two steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_first <= first_bin;
    s1_bank <= bank;
    s1_beam <= in_beam;
    s1_re_low <= (W+1)'(signed'(in_re[0])) + (W+1)'(signed'(in_re[1]));
    s1_re_high <= (W+1)'(signed'(in_re[2])) + (W+1)'(signed'(in_re[3]));
    s1_im_low <= (W+1)'(signed'(in_im[0])) + (W+1)'(signed'(in_im[1]));
    s1_im_high <= (W+1)'(signed'(in_im[2])) + (W+1)'(signed'(in_im[3]));
    s2_first <= s1_first;
    s2_bank <= s1_bank;
    s2_beam <= s1_beam;
    s2_re <= (W+2)'(s1_re_low) + (W+2)'(s1_re_high);
    s2_im <= (W+2)'(s1_im_low) + (W+2)'(s1_im_high);
  end

  // Add the stored sum and write back three cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 1'b0;
    end else begin
      write_en <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= {s2_bank, s2_beam};
    if (s2_first) begin
      write_re <= sum_t'(s2_re);
      write_im <= sum_t'(s2_im);
    end else begin
      write_re <= read_re + sum_t'(s2_re);
      write_im <= read_im + sum_t'(s2_im);
    end
  end

  // Read beams 0 to 63 of the finished bank, one word of room per beam pair
  assign readout_want = readout_active || slice_end;
  assign readout_pick = slice_end ? 6'd0 : readout_next;
  assign readout_issue = readout_want && (readout_pick[0] || room);
  assign reserve = readout_issue && !readout_pick[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_active <= 1'b0;
      readout_next <= '0;
      readout_read <= 1'b0;
    end else begin
      readout_active <= readout_want && !(readout_issue && readout_pick == 6'd63);
      readout_next <= readout_pick + 6'(readout_issue);
      readout_read <= readout_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_end) begin
      readout_bank <= bank;
      readout_first <= line_first;
      readout_last <= line_last;
    end
    if (readout_issue) begin
      readout_beam <= readout_pick;
    end
  end

  // Share port A between accumulation and readout
  assign read_en = readout_read || accumulate_read;
  assign read_addr = readout_read ? {1'b0, readout_bank, readout_beam} : {1'b0, bank, in_beam};

  rmf_sram_dp u_ram_i (
    .clk        (clk),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (ram_i_data),
    .write_en   (write_en),
    .write_addr ({1'b0, write_addr}),
    .write_data (32'(write_re))
  );

  rmf_sram_dp u_ram_q (
    .clk        (clk),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (ram_q_data),
    .write_en   (write_en),
    .write_addr ({1'b0, write_addr}),
    .write_data (32'(write_im))
  );

  // Register read data at the macro pins
  always_ff @(posedge clk) begin
    read_re <= sum_t'(ram_i_data[SUM_BITS-1:0]);
    read_im <= sum_t'(ram_q_data[SUM_BITS-1:0]);
  end

  // Mark the first word of a window, every end of line and the end of a
  // window, two cycles behind the read like the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_taken <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      readout_taken <= readout_read;
      out_valid <= readout_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (readout_beam == 6'd1) begin
      taken_flags <= {readout_first, 1'b0};
    end else if (readout_beam == 6'd63) begin
      taken_flags <= {readout_last, 1'b1};
    end else begin
      taken_flags <= 2'b00;
    end
    out_flags <= taken_flags;
  end

  assign sum_valid = out_valid;
  assign sum_flags = out_flags;
  assign sum_re = read_re;
  assign sum_im = read_im;

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(readout_read && accumulate_read)) else $error("accumulator port A read twice");
      assert (!(slice_end && readout_active)) else $error("line readout still running at the end of a slice");
    end
  end

endmodule
