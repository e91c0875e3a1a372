// SEC-DED (80,72) check bits, Hsiao code
module secded_encode (
  input  wire [71:0] payload,
  output wire [7:0]  check
);

  // Data columns are the 56 weight-3 patterns and 16 weight-5 patterns
  // picked so that every check row has 31 data bits, which keeps the
  // parity trees of equal depth.
  function [575:0] hsiao_rows;
    input integer data_bits;
    integer first;
    integer second;
    integer third;
    integer column_index;
    integer shift;
    integer row;
    reg [7:0] column;
    begin
      hsiao_rows = 576'd0;
      column_index = 0;
      for (first = 0; first < 6; first = first + 1) begin
        for (second = first + 1; second < 7; second = second + 1) begin
          for (third = second + 1; third < 8; third = third + 1) begin
            column = (8'd1 << first) | (8'd1 << second) | (8'd1 << third);
            for (row = 0; row < 8; row = row + 1) begin
              hsiao_rows[72 * row + column_index] = column[row];
            end
            column_index = column_index + 1;
          end
        end
      end
      for (shift = 0; shift < data_bits - 56; shift = shift + 1) begin
        first = shift % 8;
        second = (first + 1) % 8;
        third = (shift < 8) ? (first + 3) % 8 : (first + 4) % 8;
        column = ~((8'd1 << first) | (8'd1 << second) | (8'd1 << third));
        for (row = 0; row < 8; row = row + 1) begin
          hsiao_rows[72 * row + column_index] = column[row];
        end
        column_index = column_index + 1;
      end
    end
  endfunction

  localparam [575:0] ROWS = hsiao_rows(72);

  genvar row;
  generate
    for (row = 0; row < 8; row = row + 1) begin : g_check
      assign check[row] = ^(payload & ROWS[72 * row +: 72]);
    end
  endgenerate

endmodule
