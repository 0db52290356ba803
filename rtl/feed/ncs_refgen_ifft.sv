// Streaming 128-point IFFT
module ncs_refgen_ifft (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic [6:0]         in_index,
  input  logic signed [1:0]  in_re,
  input  logic signed [1:0]  in_im,

  output logic               out_valid,
  output logic [6:0]         out_index,
  output logic signed [16:0] out_re,
  output logic signed [16:0] out_im
);

  // Stage signals
  // Inputs are -1, 0 or +1 in units of the amplitude 256 until the first twiddle restores the scale. Every
  // butterfly adds one bit to a magnitude of at most 256 sqrt(2), so nothing overflows.
  logic               valid1;
  logic [6:0]         index1;
  logic signed [2:0]  re1;
  logic signed [2:0]  im1;
  logic               valid2;
  logic [6:0]         index2;
  logic signed [3:0]  re2;
  logic signed [3:0]  im2;
  logic               valid3;
  logic [6:0]         index3;
  logic signed [11:0] re3;
  logic signed [11:0] im3;
  logic               valid4;
  logic [6:0]         index4;
  logic signed [12:0] re4;
  logic signed [12:0] im4;
  logic               valid5;
  logic [6:0]         index5;
  logic signed [13:0] re5;
  logic signed [13:0] im5;
  logic               valid6;
  logic [6:0]         index6;
  logic signed [13:0] re6;
  logic signed [13:0] im6;
  logic               valid7;
  logic [6:0]         index7;
  logic signed [14:0] re7;
  logic signed [14:0] im7;
  logic               valid8;
  logic [6:0]         index8;
  logic signed [15:0] re8;
  logic signed [15:0] im8;
  logic               valid9;
  logic [6:0]         index9;
  logic signed [15:0] re9;
  logic signed [15:0] im9;

  // 128-point radix-2^2 stage
  ncs_refgen_ifft_bf #(
    .WIDTH  (2),
    .DELAY  (64),
    .ROTATE (1'b0)
  ) u_bf128a (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_index  (in_index),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (valid1),
    .out_index (index1),
    .out_re    (re1),
    .out_im    (im1)
  );

  ncs_refgen_ifft_bf #(
    .WIDTH  (3),
    .DELAY  (32),
    .ROTATE (1'b1)
  ) u_bf128b (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (valid1),
    .in_index  (index1),
    .in_re     (re1),
    .in_im     (im1),
    .out_valid (valid2),
    .out_index (index2),
    .out_re    (re2),
    .out_im    (im2)
  );

  // Shift by 4 rather than 12 here, because the input is still in units of 256
  ncs_refgen_ifft_twiddle #(
    .IN_WIDTH  (4),
    .OUT_WIDTH (12),
    .SHIFT     (4),
    .POINTS    (128)
  ) u_twiddle128 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (valid2),
    .in_index  (index2),
    .in_re     (re2),
    .in_im     (im2),
    .out_valid (valid3),
    .out_index (index3),
    .out_re    (re3),
    .out_im    (im3)
  );

  // 32-point radix-2^2 stage
  ncs_refgen_ifft_bf #(
    .WIDTH  (12),
    .DELAY  (16),
    .ROTATE (1'b0)
  ) u_bf32a (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (valid3),
    .in_index  (index3),
    .in_re     (re3),
    .in_im     (im3),
    .out_valid (valid4),
    .out_index (index4),
    .out_re    (re4),
    .out_im    (im4)
  );

  ncs_refgen_ifft_bf #(
    .WIDTH  (13),
    .DELAY  (8),
    .ROTATE (1'b1)
  ) u_bf32b (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (valid4),
    .in_index  (index4),
    .in_re     (re4),
    .in_im     (im4),
    .out_valid (valid5),
    .out_index (index5),
    .out_re    (re5),
    .out_im    (im5)
  );

  ncs_refgen_ifft_twiddle #(
    .IN_WIDTH  (14),
    .OUT_WIDTH (14),
    .SHIFT     (12),
    .POINTS    (32)
  ) u_twiddle32 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (valid5),
    .in_index  (index5),
    .in_re     (re5),
    .in_im     (im5),
    .out_valid (valid6),
    .out_index (index6),
    .out_re    (re6),
    .out_im    (im6)
  );

  // 8-point radix-2^2 stage
  ncs_refgen_ifft_bf #(
    .WIDTH  (14),
    .DELAY  (4),
    .ROTATE (1'b0)
  ) u_bf8a (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (valid6),
    .in_index  (index6),
    .in_re     (re6),
    .in_im     (im6),
    .out_valid (valid7),
    .out_index (index7),
    .out_re    (re7),
    .out_im    (im7)
  );

  ncs_refgen_ifft_bf #(
    .WIDTH  (15),
    .DELAY  (2),
    .ROTATE (1'b1)
  ) u_bf8b (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (valid7),
    .in_index  (index7),
    .in_re     (re7),
    .in_im     (im7),
    .out_valid (valid8),
    .out_index (index8),
    .out_re    (re8),
    .out_im    (im8)
  );

  ncs_refgen_ifft_twiddle8 #(
    .WIDTH (16)
  ) u_twiddle8 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (valid8),
    .in_index  (index8),
    .in_re     (re8),
    .in_im     (im8),
    .out_valid (valid9),
    .out_index (index9),
    .out_re    (re9),
    .out_im    (im9)
  );

  // Final radix-2 butterfly
  // Outputs leave in bit-reversed order of the sample index.
  ncs_refgen_ifft_bf #(
    .WIDTH  (16),
    .DELAY  (1),
    .ROTATE (1'b0)
  ) u_bf2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (valid9),
    .in_index  (index9),
    .in_re     (re9),
    .in_im     (im9),
    .out_valid (out_valid),
    .out_index (out_index),
    .out_re    (out_re),
    .out_im    (out_im)
  );

endmodule
