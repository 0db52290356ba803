// CRS Gold sequence generator
module ncs_refgen_gold (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [8:0]  pci,
  input  logic [4:0]  ns,
  input  logic [2:0]  sym,
  input  logic        cp,

  output logic        ready,
  output logic [23:0] bits
);

  // Skip Nc = 1600 and the 208 bits of r(0) to r(103), 16 steps a cycle
  localparam int STEPS = 16;
  localparam int ADVANCE_CYCLES = (1600 + 208) / STEPS;

  typedef enum logic [2:0] {
    IDLE,
    MULTIPLY,
    LOAD,
    ADVANCE,
    READY
  } state_t;

  state_t      state;
  logic [3:0]  bit_count;
  logic [6:0]  advance_count;
  logic [17:0] multiplicand;
  logic [9:0]  multiplier;
  logic [17:0] product;
  logic [9:0]  low_bits;
  logic [30:0] x1;
  logic [30:0] x2;

  // Step x1(n+31) = x1(n+3) ^ x1(n) STEPS times
  function automatic logic [30:0] advance_x1(input logic [30:0] state_bits);
    logic [30+STEPS:0] x;
    x[30:0] = state_bits;
    for (int n = 31; n < 31 + STEPS; n++) begin
      x[n] = x[n-28] ^ x[n-31];
    end
    return x[STEPS +: 31];
  endfunction

  // Step x2(n+31) = x2(n+3) ^ x2(n+2) ^ x2(n+1) ^ x2(n) STEPS times
  function automatic logic [30:0] advance_x2(input logic [30:0] state_bits);
    logic [30+STEPS:0] x;
    x[30:0] = state_bits;
    for (int n = 31; n < 31 + STEPS; n++) begin
      x[n] = x[n-28] ^ x[n-29] ^ x[n-30] ^ x[n-31];
    end
    return x[STEPS +: 31];
  endfunction

  // Take c(208) to c(231), the symbols r(104) to r(115)
  assign ready = (state == READY);
  assign bits = x1[23:0] ^ x2[23:0];

  // Form c_init = 2^10 (7 (ns + 1) + l + 1) (2 pci + 1) + 2 pci + N_CP by shift and add
  // The last two terms are below 2^10, so they fill the low bits of x2 without a carry.
  always_ff @(posedge clk) begin
    if (start) begin
      multiplicand <= 18'({ns, 3'd0}) - 18'(ns) + 18'(sym) + 18'd8;
      multiplier <= {pci, 1'b1};
      low_bits <= {pci, cp};
      product <= 18'd0;
    end else if (state == MULTIPLY) begin
      if (multiplier[bit_count]) begin
        product <= product + multiplicand;
      end
      multiplicand <= multiplicand << 1;
    end
  end

  // Run the two shift registers
  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      x1 <= 31'd1;
      x2 <= {3'd0, product, low_bits};
    end else if (state == ADVANCE) begin
      x1 <= advance_x1(x1);
      x2 <= advance_x2(x2);
    end
  end

  // Sequence the steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      bit_count <= 4'd0;
      advance_count <= 7'd0;
    end else begin
      case (state)
        IDLE,
        READY: begin
          if (start) begin
            state <= MULTIPLY;
          end
          bit_count <= 4'd0;
          advance_count <= 7'd0;
        end
        MULTIPLY: begin
          bit_count <= bit_count + 4'd1;
          if (bit_count == 4'd9) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= ADVANCE;
        end
        ADVANCE: begin
          advance_count <= advance_count + 7'd1;
          if (advance_count == 7'(ADVANCE_CYCLES - 1)) begin
            state <= READY;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
