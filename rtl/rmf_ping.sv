// Ping memory
module rmf_ping
  import rmf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          write_enable,
  input  logic                          write_bank,
  input  logic [8:0]                    write_address,
  input  logic [31:0]                   write_data,
  input  logic                          read_start,
  input  logic                          read_bank,
  input  logic [2:0]                    read_bin,
  output logic                          sample_valid,
  output logic                          sample_last,
  output logic signed [SAMPLE_BITS-1:0] sample_re,
  output logic signed [SAMPLE_BITS-1:0] sample_im
);

  logic        reading;
  logic        reading_bank;
  logic [2:0]  reading_bin;
  logic [5:0]  reading_element;
  logic [3:0]  macro_write;
  logic [3:0]  macro_read;
  logic [3:0]  macro_enable;
  logic [7:0]  macro_address [4];
  logic [31:0] macro_data [4];
  logic [3:0]  capture;
  logic [3:0]  capture_clk;
  logic [31:0] captured [4];
  logic [3:0]  captured_select;
  logic        capture_last;
  logic [31:0] selected;

  // Step through the 64 elements of the bin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      reading_bank <= 1'b0;
      reading_bin <= 3'd0;
      reading_element <= 6'd0;
    end else if (read_start) begin
      reading <= 1'b1;
      reading_bank <= read_bank;
      reading_bin <= read_bin;
      reading_element <= 6'd0;
    end else if (reading) begin
      reading <= reading_element != 6'd63;
      reading_element <= reading_element + 6'd1;
    end
  end

  // Decode the macro of each access
  for (genvar m = 0; m < 4; m++) begin : g_select
    assign macro_write[m] = write_enable & (write_bank == 1'(m / 2)) & (write_address[8] == 1'(m % 2));
    assign macro_read[m] = reading & (reading_bank == 1'(m / 2)) & (reading_bin[2] == 1'(m % 2));
    assign macro_enable[m] = macro_write[m] | macro_read[m];
    assign macro_address[m] = macro_write[m] ? write_address[7:0] : {reading_bin[1:0], reading_element};
  end

  // Check that no macro is read and written at once
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((macro_write & macro_read) == 4'd0);
    end
  end

  rmf_sram_sp u_bank0_ram0 (
    .clk(clk),
    .enable(macro_enable[0]),
    .write_enable(macro_write[0]),
    .read_enable(macro_read[0]),
    .address(macro_address[0]),
    .write_data(write_data),
    .read_data(macro_data[0])
  );

  rmf_sram_sp u_bank0_ram1 (
    .clk(clk),
    .enable(macro_enable[1]),
    .write_enable(macro_write[1]),
    .read_enable(macro_read[1]),
    .address(macro_address[1]),
    .write_data(write_data),
    .read_data(macro_data[1])
  );

  rmf_sram_sp u_bank1_ram0 (
    .clk(clk),
    .enable(macro_enable[2]),
    .write_enable(macro_write[2]),
    .read_enable(macro_read[2]),
    .address(macro_address[2]),
    .write_data(write_data),
    .read_data(macro_data[2])
  );

  rmf_sram_sp u_bank1_ram1 (
    .clk(clk),
    .enable(macro_enable[3]),
    .write_enable(macro_write[3]),
    .read_enable(macro_read[3]),
    .address(macro_address[3]),
    .write_data(write_data),
    .read_data(macro_data[3])
  );

  // Capture read data at the macro pins, with no logic in front. The
  // slow-corner read leaves too little of the period for anything else.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 4'd0;
      capture_last <= 1'b0;
      captured_select <= 4'd0;
      sample_last <= 1'b0;
    end else begin
      capture <= macro_read;
      capture_last <= reading & (reading_bin == 3'd7);
      captured_select <= capture;
      sample_last <= capture_last;
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_capture
    rmf_clock_gate u_gate (
      .clk(clk),
      .enable(capture[m]),
      .scan_en(scan_en),
      .gated_clk(capture_clk[m])
    );

    always_ff @(posedge capture_clk[m] or negedge rst_n) begin
      if (!rst_n) begin
        captured[m] <= '0;
      end else begin
        captured[m] <= macro_data[m];
      end
    end
  end

  // Pass on the word of the macro that was read
  always_comb begin
    selected = '0;
    for (int m = 0; m < 4; m++) begin
      selected = selected | (captured[m] & {32{captured_select[m]}});
    end
  end

  assign sample_valid = |captured_select;
  assign sample_re = selected[31:16];
  assign sample_im = selected[15:0];

endmodule
