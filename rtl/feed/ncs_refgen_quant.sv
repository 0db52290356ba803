// Reference quantizer
module ncs_refgen_quant (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               crs,

  input  logic               in_valid,
  input  logic [6:0]         in_index,
  input  logic signed [16:0] in_re,
  input  logic signed [16:0] in_im,

  output logic               out_valid,
  output logic [6:0]         out_index,
  output logic [3:0]         out_sample
);

  localparam logic signed [16:0] SSS_THRESHOLD = 17'sd704;
  localparam logic signed [16:0] CRS_THRESHOLD = 17'sd448;

  logic signed [16:0] threshold;
  logic [1:0]         code_re;
  logic [1:0]         code_im;

  assign threshold = crs ? CRS_THRESHOLD : SSS_THRESHOLD;

  // Code each part as sign and magnitude
  // The threshold itself codes as +3 but its negative as -1.
  assign code_re[1] = in_re < 17'sd0;
  assign code_re[0] = code_re[1] ? (in_re < -threshold) : (in_re >= threshold);
  assign code_im[1] = in_im < 17'sd0;
  assign code_im[0] = code_im[1] ? (in_im < -threshold) : (in_im >= threshold);

  always_ff @(posedge clk) begin
    out_sample <= {code_im, code_re};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_index <= 7'd0;
    end else begin
      out_valid <= in_valid;
      out_index <= in_index;
    end
  end

endmodule
