// Long-exposure share of the weight sum, as an 8-bit fraction.
module efw_normalize (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,
  input  logic        wt_valid,
  input  logic [10:0] wt_row,
  input  logic [10:0] wt_col,
  input  logic [21:0] wt_long,
  input  logic [21:0] wt_short,
  output logic        nw_valid,
  output logic [10:0] nw_row,
  output logic [10:0] nw_col,
  output logic [7:0]  nw_weight
);

  // Unless w_short is zero, w_long < s and the quotient has eight bits: one
  // from the inputs, two per stage against s, 2s and 3s, and one at the output.
  localparam int STAGES = 4;

  // CONTROL PIPELINE
  logic [STAGES:1] valid;

  // A weight that comes with frame_start belongs to the old frame and is
  // dropped with the rest of its work.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      nw_valid <= 1'b0;
    end else if (frame_start) begin
      valid <= '0;
      nw_valid <= 1'b0;
    end else begin
      valid <= {valid[STAGES-1:1], wt_valid};
      nw_valid <= valid[STAGES];
    end
  end

  // STAGE DATA
  logic [STAGES:1][22:0] remainder;             // always below the divisor
  logic [STAGES:1][22:0] divisor;
  logic [STAGES:1][24:0] triple;                // three times the divisor
  logic [STAGES:1][6:0]  quotient;
  logic [STAGES:1]       zero_sum;              // 0/0 gives the midpoint
  logic [STAGES:1]       short_zero;            // quotient of 256 clamps to 255
  logic [STAGES:1][10:0] row;
  logic [STAGES:1][10:0] col;

  // First bit
  logic [22:0] long_minus_short;

  assign long_minus_short = 23'(wt_long) - 23'(wt_short);

  always_ff @(posedge clk) begin
    if (wt_valid) begin
      remainder[1] <= long_minus_short[22] ? {wt_long, 1'b0} : long_minus_short;
      divisor[1] <= 23'(wt_long) + 23'(wt_short);
      triple[1] <= 25'(wt_long) + (25'(wt_long) << 1) + 25'(wt_short) + (25'(wt_short) << 1);
      quotient[1] <= 7'(!long_minus_short[22]);
      zero_sum[1] <= wt_long == 22'd0 && wt_short == 22'd0;
      short_zero[1] <= wt_short == 22'd0;
      row[1] <= wt_row;
      col[1] <= wt_col;
    end
  end

  // Two bits per stage
  for (genvar stage = 2; stage <= STAGES; stage++) begin : division_stage
    logic [24:0] scaled;
    logic [25:0] minus_one;
    logic [25:0] minus_two;
    logic [25:0] minus_three;

    assign scaled = {remainder[stage-1], 2'b00};
    assign minus_one = 26'(scaled) - 26'(divisor[stage-1]);
    assign minus_two = 26'(scaled) - {2'b00, divisor[stage-1], 1'b0};
    assign minus_three = 26'(scaled) - 26'(triple[stage-1]);

    always_ff @(posedge clk) begin
      if (valid[stage-1]) begin
        if (!minus_three[25]) begin
          remainder[stage] <= minus_three[22:0];
          quotient[stage] <= {quotient[stage-1][4:0], 2'd3};
        end else if (!minus_two[25]) begin
          remainder[stage] <= minus_two[22:0];
          quotient[stage] <= {quotient[stage-1][4:0], 2'd2};
        end else if (!minus_one[25]) begin
          remainder[stage] <= minus_one[22:0];
          quotient[stage] <= {quotient[stage-1][4:0], 2'd1};
        end else begin
          remainder[stage] <= scaled[22:0];
          quotient[stage] <= {quotient[stage-1][4:0], 2'd0};
        end
        divisor[stage] <= divisor[stage-1];
        triple[stage] <= triple[stage-1];
        zero_sum[stage] <= zero_sum[stage-1];
        short_zero[stage] <= short_zero[stage-1];
        row[stage] <= row[stage-1];
        col[stage] <= col[stage-1];
      end
    end
  end

  // OUTPUT
  logic [24:0] last_difference;

  assign last_difference = {1'b0, remainder[STAGES], 1'b0} - 25'(divisor[STAGES]);

  always_ff @(posedge clk) begin
    if (valid[STAGES]) begin
      if (zero_sum[STAGES]) begin
        nw_weight <= 8'd128;
      end else if (short_zero[STAGES]) begin
        nw_weight <= 8'd255;
      end else begin
        nw_weight <= {quotient[STAGES], !last_difference[24]};
      end
      nw_row <= row[STAGES];
      nw_col <= col[STAGES];
    end
  end

endmodule
