// Decompressor under test, with the decoded format selects and low-bit copies that the read path would hold.
module decompress_harness (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [3:0]   in_format,
  input  logic [511:0] in_line,
  output logic         out_valid,
  output logic [511:0] out_line,
  output logic [31:0]  out_tag,
  output logic         out_reserved
);

  logic [7:0]        format_decoded;
  logic [7:0][7:0]   in_select;
  logic [3:0][31:0]  in_low;

  assign format_decoded[0] = (in_format == 4'd0) | (in_format[3] & (|in_format[2:0]));
  assign format_decoded[1] = in_format == 4'd2;
  for (genvar f = 2; f < 8; f++) begin : format_code
    assign format_decoded[f] = in_format == 4'(f + 1);
  end

  assign in_select = {8{format_decoded}};
  assign in_low = {4{in_line[31:0]}};

  line_decompress u_decompress (.*);

endmodule
