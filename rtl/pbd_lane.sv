// One combining lane: weight scaling, forwarding select and saturating add.
module pbd_lane (
  input  logic        clk,             // gated clock of the lane's half
  input  logic [7:0]  llr,             // T-1, held for the whole word operation
  input  logic        take,            // T-1: lane is in the operation's mask
  input  logic [12:0] weight_digits,   // T, radix-4 digits of the weight
  input  logic [7:0]  rdata,           // T+1, read data
  input  logic        stored_valid,    // T+2: the word has been written
  input  logic        take_sum,        // T+2: newest value from the read at T-2
  input  logic        take_sum_d1,     // T+2: newest value from the read at T-3
  input  logic        take_sum_d2,     // T+2: newest value from the read at T-4
  input  logic        take_prev,       // T+3: newest value from the read at T-1
  output logic [7:0]  wdata            // T+4, combined value
);

  // OPERANDS
  logic [7:0] llr_q;
  logic       take_q;

  always_ff @(posedge clk) begin
    llr_q <= llr;
    take_q <= take;
  end

  // SCALE
  // Digits 0 to 3 of the weight are {negative, two, one} and digit 4 is one bit (0 or +1). A negative
  // partial product is inverted here and its +1 added as a separate term, so that no carry chain sits
  // before the adder tree.
  logic signed [9:0]  multiple [4];
  logic signed [15:0] terms [5];
  logic [15:0]        corrections;
  logic signed [15:0] product;
  logic               round_up;

  always_comb begin
    corrections = 16'b0;
    for (int i = 0; i < 4; i++) begin
      if (weight_digits[3*i+1]) begin
        multiple[i] = {llr_q[7], llr_q, 1'b0};
      end else if (weight_digits[3*i]) begin
        multiple[i] = {llr_q[7], llr_q[7], llr_q};
      end else begin
        multiple[i] = 10'sd0;
      end
      if (weight_digits[3*i+2]) begin
        multiple[i] = ~multiple[i];
      end
      terms[i] = 16'(multiple[i]) <<< (2 * i);
      corrections[2*i] = weight_digits[3*i+2];
    end
    terms[4] = weight_digits[12] ? 16'($signed(llr_q)) <<< 8 : 16'sd0;
  end

  assign product = terms[0] + terms[1] + terms[2] + terms[3] + terms[4] + $signed(corrections);
  assign round_up = product[6] && (|product[5:0] || product[7]);

  // SCALED VALUE PIPELINE, T+1 TO T+3
  logic signed [8:0] floor_q [1:3];   // product / 128 rounded down
  logic              round_q [1:3];

  always_ff @(posedge clk) begin
    floor_q[1] <= take_q ? product[15:7] : 9'sd0;
    round_q[1] <= take_q && round_up;
    for (int k = 2; k <= 3; k++) begin
      floor_q[k] <= floor_q[k-1];
      round_q[k] <= round_q[k-1];
    end
  end

  // READ DATA AND FORWARDING SELECT
  logic signed [7:0] read_q;
  logic signed [7:0] base_q;
  logic signed [7:0] sum_q;
  logic signed [7:0] sum_d1_q;
  logic signed [7:0] sum_d2_q;
  logic signed [7:0] base_select;

  always_comb begin
    if (take_sum) begin
      base_select = sum_q;
    end else if (take_sum_d1) begin
      base_select = sum_d1_q;
    end else if (take_sum_d2) begin
      base_select = sum_d2_q;
    end else if (stored_valid) begin
      base_select = read_q;
    end else begin
      base_select = 8'sd0;
    end
  end

  always_ff @(posedge clk) begin
    read_q <= rdata;
    base_q <= base_select;
  end

  // ADD AND SATURATE
  // The result of the read at T-1 is registered only at the end of T+2, so it is taken here.
  logic signed [7:0] base;
  logic signed [9:0] total;
  logic signed [7:0] saturated;

  assign base = take_prev ? sum_q : base_q;
  assign total = 10'(base) + 10'(floor_q[3]) + {9'b0, round_q[3]};

  always_comb begin
    if (total > 10'sd127) begin
      saturated = 8'sd127;
    end else if (total < -10'sd127) begin
      saturated = -8'sd127;
    end else begin
      saturated = total[7:0];
    end
  end

  always_ff @(posedge clk) begin
    sum_q <= saturated;
    sum_d1_q <= sum_q;
    sum_d2_q <= sum_d1_q;
  end

  assign wdata = sum_q;

endmodule
