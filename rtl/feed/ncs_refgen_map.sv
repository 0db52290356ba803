// Subcarrier mapper
module ncs_refgen_map (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  input  logic              crs,
  input  logic [1:0]        nid2,
  input  logic [2:0]        crs_shift,
  input  logic [23:0]       crs_bits,

  input  logic              in_valid,
  input  logic [6:0]        in_bin,

  output logic              out_valid,
  output logic [6:0]        out_index,
  output logic signed [1:0] out_re,
  output logic signed [1:0] out_im
);

  logic       valid1;
  logic [6:0] bin1;
  logic       used1;
  logic [6:0] element1;
  logic       valid2;
  logic [6:0] bin2;
  logic       sss_used2;
  logic [5:0] sss_n2;
  logic       crs_used2;
  logic [3:0] crs_pair2;
  logic       valid3;
  logic [6:0] bin3;
  logic       crs_used3;
  logic [1:0] crs_code3;
  logic       valid4;
  logic [6:0] bin4;
  logic       crs_used4;
  logic [1:0] crs_code4;
  logic       sss_used4;
  logic       sss_negative4;

  // Find the resource element of each bin
  // Bins 1 to 36 hold elements 36 to 71 and bins 92 to 127 hold elements 0 to 35. DC is left empty.
  always_ff @(posedge clk) begin
    if (in_bin <= 7'd36) begin
      element1 <= in_bin + 7'd35;
    end else begin
      element1 <= in_bin - 7'd92;
    end
  end

  // Split the element into SSS index and CRS pair
  always_ff @(posedge clk) begin
    sss_n2 <= 6'(element1 - 7'd5);
    crs_pair2 <= 4'(element1 / 7'd6);
  end

  ncs_refgen_sss u_sss (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .nid2         (nid2),
    .in_valid     (valid2),
    .in_used      (sss_used2),
    .in_n         (sss_n2),
    .in_last      (bin2 == 7'd127),
    .out_used     (sss_used4),
    .out_negative (sss_negative4)
  );

  // Take the CRS symbol of the pair
  always_ff @(posedge clk) begin
    crs_code3 <= crs_bits[2*crs_pair2 +: 2];
    crs_code4 <= crs_code3;
  end

  // Give each element as -1, 0 or +1 in units of the amplitude 256
  always_ff @(posedge clk) begin
    if (crs) begin
      out_re <= crs_used4 ? {crs_code4[0], 1'b1} : 2'sd0;
      out_im <= crs_used4 ? {crs_code4[1], 1'b1} : 2'sd0;
    end else begin
      out_re <= sss_used4 ? {sss_negative4, 1'b1} : 2'sd0;
      out_im <= 2'sd0;
    end
  end

  // Carry bin, frame valid and element flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      bin1 <= 7'd0;
      used1 <= 1'b0;
      valid2 <= 1'b0;
      bin2 <= 7'd0;
      sss_used2 <= 1'b0;
      crs_used2 <= 1'b0;
      valid3 <= 1'b0;
      bin3 <= 7'd0;
      crs_used3 <= 1'b0;
      valid4 <= 1'b0;
      bin4 <= 7'd0;
      crs_used4 <= 1'b0;
      out_valid <= 1'b0;
      out_index <= 7'd0;
    end else begin
      valid1 <= in_valid;
      bin1 <= in_bin;
      used1 <= (in_bin != 7'd0) && ((in_bin <= 7'd36) || (in_bin >= 7'd92));
      valid2 <= valid1;
      bin2 <= bin1;
      sss_used2 <= used1 && (element1 >= 7'd5) && (element1 <= 7'd66);
      crs_used2 <= used1 && (7'(element1 % 7'd6) == 7'(crs_shift));
      valid3 <= valid2;
      bin3 <= bin2;
      crs_used3 <= crs_used2;
      valid4 <= valid3;
      bin4 <= bin3;
      crs_used4 <= crs_used3;
      out_valid <= valid4;
      out_index <= bin4;
    end
  end

endmodule
