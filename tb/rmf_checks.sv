// Assertions bound to the RTL

// Clock gate output
// The gates are sg13g2_slgcp_1, so a gated clock rises only with clk_core
// and every gated flop loads on a rising clk_core edge (specification,
// Clocks, resets and modes).
module rmf_clock_gate_checks (
  input logic clk,
  input logic gated_clk
);

  always @(posedge gated_clk) begin
    assert (clk === 1'b1)
      else $error("gated clock rose while clk was %b", clk);
  end

endmodule

// Phase recurrence gate
// Phase and delta load one cycle after the partition registers ctl_go and
// then step 63 times, so the gate is open in the load cycle and the 63
// cycles after it and closed between bins (specification, Phase
// accumulation).
module rmf_phase_checks (
  input logic clk,
  input logic rst_n,
  input logic load,
  input logic recurrence_enable
);

  localparam int STEPS = 63;

  int since_load = STEPS + 1;
  logic expected;

  assign expected = load || (since_load >= 1 && since_load <= STEPS);

  always @(posedge clk) begin
    if (!rst_n) begin
      since_load <= STEPS + 1;
    end else begin
      assert (recurrence_enable === expected)
        else $error("phase recurrence gate enable %b, expected %b, %s", recurrence_enable, expected,
                    since_load <= STEPS ? $sformatf("%0d cycles after a load", since_load) : "with no load in 63 cycles");
      if (load) begin
        since_load <= 1;
      end else if (since_load <= STEPS) begin
        since_load <= since_load + 1;
      end
    end
  end

endmodule

// FFT frame order
// A frame is 64 consecutive positions in natural order at every stage, so
// each valid position follows the one before it and a frame starts at
// position 0 (specification, FFT and Partition ports).
module rmf_fft_butterfly_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       in_valid,
  input logic [5:0] in_index,
  input logic       out_valid,
  input logic [5:0] out_index
);

  logic       in_valid_before = 1'b0;
  logic [5:0] in_index_before = '0;
  logic       out_valid_before = 1'b0;
  logic [5:0] out_index_before = '0;

  function automatic bit in_order(input logic valid_before, input logic [5:0] index_before,
                                  input logic valid, input logic [5:0] index);
    if (valid_before && index_before != 6'd63) return valid && index == index_before + 6'd1;
    if (valid) return index == 6'd0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid_before <= 1'b0;
      out_valid_before <= 1'b0;
    end else begin
      assert (in_order(in_valid_before, in_index_before, in_valid, in_index))
        else $error("input position %0d (valid %b) after position %0d (valid %b)",
                    in_index, in_valid, in_index_before, in_valid_before);
      assert (in_order(out_valid_before, out_index_before, out_valid, out_index))
        else $error("output position %0d (valid %b) after position %0d (valid %b)",
                    out_index, out_valid, out_index_before, out_valid_before);
      in_valid_before <= in_valid;
      out_valid_before <= out_valid;
    end
    in_index_before <= in_index;
    out_index_before <= out_index;
  end

endmodule

// Product schedule of the coefficient unit
// rmf_coef chains its five products of a slice on done, and its schedule of
// 97 cycles a slice counts 13 cycles from start to done for each. A start
// comes only with a done or the divider's, never during a product.
module rmf_multiplier_checks #(
  parameter int CYCLES = 13
) (
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic done
);

  logic pending = 1'b0;
  int   elapsed = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      assert (done === (pending && elapsed == CYCLES - 1))
        else $error("multiplier done %b, %s", done,
                    pending ? $sformatf("%0d cycles after its start", elapsed + 1) : "with no product running");
      if (start) begin
        pending <= 1'b1;
        elapsed <= 0;
      end else if (pending) begin
        pending <= elapsed != CYCLES - 1;
        elapsed <= elapsed + 1;
      end
    end
  end

endmodule

bind rmf_clock_gate rmf_clock_gate_checks u_checks (
  .clk(clk),
  .gated_clk(gated_clk)
);

bind rmf_phase rmf_phase_checks u_checks (
  .clk(clk),
  .rst_n(rst_n),
  .load(load),
  .recurrence_enable(recurrence_enable)
);

bind rmf_fft_butterfly rmf_fft_butterfly_checks u_checks (
  .clk(clk),
  .rst_n(rst_n),
  .in_valid(in_valid),
  .in_index(in_index),
  .out_valid(out_valid),
  .out_index(out_index)
);

bind rmf_multiplier rmf_multiplier_checks u_checks (
  .clk(clk),
  .rst_n(rst_n),
  .start(start),
  .done(done)
);
