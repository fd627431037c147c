// Log-ratio pipeline from the counts of an updated entry to its broadcast LLR.
module llrc_llr_calc
  import llrc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [1:0]                     slice_id,

  // UPDATED ENTRY
  input  logic                           update_valid,
  input  logic [LOCAL_BITS-1:0]          update_entry,
  input  logic [COUNT_BITS-1:0]          update_zeros,
  input  logic [COUNT_BITS-1:0]          update_ones,

  // BROADCAST REGISTER
  output logic                           bc_valid,
  output logic [INDEX_BITS-1:0]          bc_entry,
  output logic [LLR_BITS-1:0]            bc_llr
);

  localparam int POSITION_BITS = $clog2(COUNT_BITS);
  localparam int MANTISSA_BITS = 4;
  localparam int LOG_BITS = POSITION_BITS + MANTISSA_BITS;
  localparam int DIFFERENCE_BITS = LOG_BITS + 1;
  localparam int BIASED_BITS = DIFFERENCE_BITS + 1;
  localparam int ROUNDED_BITS = BIASED_BITS - 3;
  localparam logic signed [ROUNDED_BITS-1:0] ROUNDED_MAX = 31;
  localparam logic signed [ROUNDED_BITS-1:0] ROUNDED_MIN = -31;
  localparam logic [LLR_BITS-1:0] LLR_MAX = 6'sd31;
  localparam logic [LLR_BITS-1:0] LLR_MIN = -6'sd31;

  // leading one of x, as a one-hot vector
  function automatic logic [COUNT_BITS-1:0] leading_one(input logic [COUNT_BITS-1:0] x);
    logic [COUNT_BITS-1:0] above;
    above = x;
    for (int level = 0; level < POSITION_BITS; level++)
      above = above | (above >> (1 << level));
    leading_one = x & ~(above >> 1);
  endfunction

  // 16p + m from the one-hot leading one, with zeros below bit 0
  function automatic logic [LOG_BITS-1:0] log_value(input logic [COUNT_BITS-1:0] x, input logic [COUNT_BITS-1:0] lead);
    logic [COUNT_BITS+MANTISSA_BITS-1:0] padded;
    logic [POSITION_BITS-1:0]            position;
    logic [MANTISSA_BITS-1:0]            mantissa;
    padded = {x, {MANTISSA_BITS{1'b0}}};
    position = '0;
    mantissa = '0;
    for (int bit_index = 0; bit_index < COUNT_BITS; bit_index++) begin
      position = position | ({POSITION_BITS{lead[bit_index]}} & POSITION_BITS'(bit_index));
      mantissa = mantissa | ({MANTISSA_BITS{lead[bit_index]}} & padded[bit_index +: MANTISSA_BITS]);
    end
    log_value = {position, mantissa};
  endfunction

  logic                             log_valid;
  logic [LOCAL_BITS-1:0]            log_entry;
  logic [COUNT_BITS-1:0]            next_zeros_x;
  logic [COUNT_BITS-1:0]            next_ones_x;
  logic [COUNT_BITS-1:0]            zeros_x;
  logic [COUNT_BITS-1:0]            ones_x;
  logic [COUNT_BITS-1:0]            zeros_lead;
  logic [COUNT_BITS-1:0]            ones_lead;

  logic                             difference_valid;
  logic [LOCAL_BITS-1:0]            difference_entry;
  logic signed [DIFFERENCE_BITS-1:0] difference;

  logic signed [ROUNDED_BITS-1:0]   rounded;
  logic [LLR_BITS-1:0]              clamped;

  // STAGE 1: X = N + 1 AND ITS LEADING ONE
  // Stored counts stop at 65534, so n + 1 fits in 16 bits.
  assign next_zeros_x = update_zeros + 1'b1;
  assign next_ones_x = update_ones + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      log_valid <= 1'b0;
    else
      log_valid <= update_valid;
  end

  always_ff @(posedge clk) begin
    log_entry <= update_entry;
    zeros_x <= next_zeros_x;
    ones_x <= next_ones_x;
    zeros_lead <= leading_one(next_zeros_x);
    ones_lead <= leading_one(next_ones_x);
  end

  // STAGE 2: LOG DIFFERENCE
  always_ff @(posedge clk) begin
    if (!rst_n)
      difference_valid <= 1'b0;
    else
      difference_valid <= log_valid;
  end

  always_ff @(posedge clk) begin
    difference_entry <= log_entry;
    difference <= $signed({1'b0, log_value(zeros_x, zeros_lead)}) - $signed({1'b0, log_value(ones_x, ones_lead)});
  end

  // STAGE 3: SCALE, ROUND AND CLAMP
  // floor((D + 4) / 8) lies in -32 to 32, so only the two end values need clamping.
  assign rounded = ROUNDED_BITS'((BIASED_BITS'(difference) + BIASED_BITS'(4)) >>> 3);

  always_comb begin
    if (rounded > ROUNDED_MAX)
      clamped = LLR_MAX;
    else if (rounded < ROUNDED_MIN)
      clamped = LLR_MIN;
    else
      clamped = rounded[LLR_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      bc_valid <= 1'b0;
    else
      bc_valid <= difference_valid;
  end

  always_ff @(posedge clk) begin
    bc_entry <= {difference_entry, slice_id};
    bc_llr <= clamped;
  end

endmodule
