// SEC-DED (80,72) correction of one write-buffer row
module secded_decode (
  input  wire [79:0] codeword,
  output wire [71:0] payload,
  output wire        corrected,
  output wire        uncorrectable
);

  // Same column order as secded_encode
  function [575:0] hsiao_columns;
    input integer data_bits;
    integer first;
    integer second;
    integer third;
    integer column_index;
    integer shift;
    reg [7:0] column;
    begin
      hsiao_columns = 576'd0;
      column_index = 0;
      for (first = 0; first < 6; first = first + 1) begin
        for (second = first + 1; second < 7; second = second + 1) begin
          for (third = second + 1; third < 8; third = third + 1) begin
            column = (8'd1 << first) | (8'd1 << second) | (8'd1 << third);
            hsiao_columns[8 * column_index +: 8] = column;
            column_index = column_index + 1;
          end
        end
      end
      for (shift = 0; shift < data_bits - 56; shift = shift + 1) begin
        first = shift % 8;
        second = (first + 1) % 8;
        third = (shift < 8) ? (first + 3) % 8 : (first + 4) % 8;
        column = ~((8'd1 << first) | (8'd1 << second) | (8'd1 << third));
        hsiao_columns[8 * column_index +: 8] = column;
        column_index = column_index + 1;
      end
    end
  endfunction

  localparam [575:0] COLUMNS = hsiao_columns(72);

  wire [7:0] expected;
  wire [7:0] syndrome;
  wire [71:0] flip;
  wire [7:0] check_hit;

  secded_encode u_encode (
    .payload (codeword[71:0]),
    .check   (expected)
  );

  assign syndrome = expected ^ codeword[79:72];

  genvar index;
  generate
    for (index = 0; index < 72; index = index + 1) begin : g_flip
      assign flip[index] = (syndrome == COLUMNS[8 * index +: 8]);
    end
    for (index = 0; index < 8; index = index + 1) begin : g_check_hit
      assign check_hit[index] = (syndrome == (8'd1 << index));
    end
  endgenerate

  assign payload = codeword[71:0] ^ flip;
  assign corrected = (|flip) | (|check_hit);
  assign uncorrectable = (syndrome != 8'd0) & ~corrected;

endmodule
