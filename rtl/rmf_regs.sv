// Register port and register file
module rmf_regs (
  // Register port, clk_reg
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Register file, clk_core
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        ctrl_enable,
  output logic [23:0] cfg_pitch2,
  output logic [23:0] cfg_wavenum0,
  output logic [23:0] cfg_wavestep,
  output logic [23:0] cfg_range_start,
  output logic [23:0] cfg_range_step,
  output logic [4:0]  cfg_slices,

  // Status events, clk_core
  input  logic        sow_err,
  input  logic        nosow_err,
  input  logic        range_err,
  input  logic        window_done,
  input  logic        line_sent
);

  localparam logic [31:0] ID_VALUE = 32'h524D4602;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_PITCH2 = 8'h03;
  localparam logic [7:0] ADDR_WAVENUM0 = 8'h04;
  localparam logic [7:0] ADDR_WAVESTEP = 8'h05;
  localparam logic [7:0] ADDR_RANGE_START = 8'h06;
  localparam logic [7:0] ADDR_RANGE_STEP = 8'h07;
  localparam logic [7:0] ADDR_SLICES = 8'h08;
  localparam logic [7:0] ADDR_LINES = 8'h09;

  // clk_reg side
  logic        core_running;
  logic        done_seen;
  logic        req_capture;
  logic        rdata_loaded;
  logic        acked;
  logic        we_capture;
  logic [7:0]  addr_capture;
  logic [23:0] wdata_capture;
  logic [31:0] rdata_capture;
  logic        capture;

  // clk_core side
  logic        req_seen;
  logic        done_core;
  logic        access;
  logic        write;
  logic [31:0] rdata_core;
  logic [31:0] read_value;
  logic        addr_valid;
  logic [4:0]  status_flags;
  logic [15:0] windows;
  logic        line_seen;
  logic [15:0] lines;
  logic [4:0]  status_set;
  logic [4:0]  status_clear;

  // See the core reset in clk_reg, both edges through the D inputs
  rmf_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (rst_core_n),
    .q     (core_running)
  );

  rmf_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (done_core),
    .q     (done_seen)
  );

  // Capture a request while idle, drop it once the core is done
  // A request whose reg_ack an edge has seen high is not taken again, across
  // either reset, until reg_req falls.
  assign capture = reg_req && !acked && !req_capture && !rdata_loaded && !reg_ack && !done_seen;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      req_capture <= 1'b0;
      rdata_loaded <= 1'b0;
      reg_ack <= 1'b0;
    end else if (!core_running) begin
      req_capture <= 1'b0;
      rdata_loaded <= 1'b0;
      reg_ack <= 1'b0;
    end else if (capture) begin
      req_capture <= 1'b1;
    end else if (req_capture) begin
      if (done_seen) begin
        req_capture <= 1'b0;
        rdata_loaded <= 1'b1;
      end
    end else if (rdata_loaded && !reg_ack) begin
      reg_ack <= reg_req;
      rdata_loaded <= reg_req;
    end else if (reg_ack && !reg_req) begin
      reg_ack <= 1'b0;
      rdata_loaded <= 1'b0;
    end
  end

  // Record the acknowledged request until reg_req is sampled low
  // Set at each edge that sees reg_ack high, with no reset, so that neither
  // reset makes the port take the held request again. The clear wins, so
  // the next request can be taken at the edge after reg_ack falls.
  always_ff @(posedge clk_reg) begin
    if (!reg_req) begin
      acked <= 1'b0;
    end else if (reg_ack) begin
      acked <= 1'b1;
    end
  end

  // The captured request has no reset, so a clk_reg reset cannot change it under the core
  always_ff @(posedge clk_reg) begin
    if (capture && core_running) begin
      we_capture <= reg_we;
      addr_capture <= reg_addr;
      wdata_capture <= reg_wdata[23:0];
    end
  end

  // Load the read data a cycle before reg_ack rises
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      rdata_capture <= '0;
    end else if (req_capture && done_seen && core_running) begin
      rdata_capture <= rdata_core;
    end
  end

  assign reg_rdata = rdata_capture;

  // Perform the access once per request in clk_core
  rmf_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (req_capture),
    .q     (req_seen)
  );

  assign access = req_seen && !done_core;
  assign write = access && we_capture;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      done_core <= 1'b0;
    end else begin
      done_core <= req_seen;
    end
  end

  // The read data have no reset: they hold the last access's value, which
  // clk_reg can load in the cycles after the core reset falls.
  always_ff @(posedge clk_core) begin
    if (access) begin
      rdata_core <= read_value;
    end
  end

  // Decode the captured address
  always_comb begin
    addr_valid = 1'b1;
    case (addr_capture)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {31'd0, ctrl_enable};
      ADDR_STATUS: read_value = {windows, 11'd0, status_flags};
      ADDR_PITCH2: read_value = {8'd0, cfg_pitch2};
      ADDR_WAVENUM0: read_value = {8'd0, cfg_wavenum0};
      ADDR_WAVESTEP: read_value = {8'd0, cfg_wavestep};
      ADDR_RANGE_START: read_value = {8'd0, cfg_range_start};
      ADDR_RANGE_STEP: read_value = {8'd0, cfg_range_step};
      ADDR_SLICES: read_value = {27'd0, cfg_slices};
      ADDR_LINES: read_value = {16'd0, lines};
      default: begin
        read_value = '0;
        addr_valid = 1'b0;
      end
    endcase
  end

  // Write the configuration registers
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ctrl_enable <= 1'b0;
      cfg_pitch2 <= 24'h0346DC;
      cfg_wavenum0 <= 24'h320000;
      cfg_wavestep <= 24'h001999;
      cfg_range_start <= 24'h020000;
      cfg_range_step <= 24'h000CCD;
      cfg_slices <= 5'd16;
    end else if (write) begin
      case (addr_capture)
        ADDR_CTRL: ctrl_enable <= wdata_capture[0];
        ADDR_PITCH2: cfg_pitch2 <= wdata_capture[23:0];
        ADDR_WAVENUM0: cfg_wavenum0 <= wdata_capture[23:0];
        ADDR_WAVESTEP: cfg_wavestep <= wdata_capture[23:0];
        ADDR_RANGE_START: cfg_range_start <= wdata_capture[23:0];
        ADDR_RANGE_STEP: cfg_range_step <= wdata_capture[23:0];
        ADDR_SLICES: begin
          if (wdata_capture[4:0] != 5'd0 && wdata_capture[4:0] <= 5'd16) begin
            cfg_slices <= wdata_capture[4:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Set the sticky flags, a set winning over a clear in the same cycle
  assign status_set[0] = sow_err;
  assign status_set[1] = nosow_err;
  assign status_set[2] = range_err;
  assign status_set[3] = write && addr_capture == ADDR_SLICES && (wdata_capture[4:0] == 5'd0 || wdata_capture[4:0] > 5'd16);
  assign status_set[4] = access && !addr_valid;
  assign status_clear = (write && addr_capture == ADDR_STATUS) ? wdata_capture[4:0] : 5'd0;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status_flags <= '0;
      windows <= '0;
    end else begin
      status_flags <= (status_flags & ~status_clear) | status_set;
      if (window_done) begin
        windows <= windows + 16'd1;
      end
    end
  end

  // Count the lines sent, one cycle after each last word moves
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      line_seen <= 1'b0;
      lines <= '0;
    end else begin
      line_seen <= line_sent;
      if (line_seen) begin
        lines <= lines + 16'd1;
      end
    end
  end

endmodule
