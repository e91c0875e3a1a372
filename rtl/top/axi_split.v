// Channel request generator for one AXI burst.
// The burst is walked in beat order and cut at every 128-byte block and
// at the wrap point, so each request covers 1 to 8 bursts of one channel.
// Reads take one reorder slot per burst, writes one tag per request; an
// errored burst sends a single token with one slot or tag. The size of the
// next request is registered a cycle before it is sent, so a request
// leaves at most every second cycle, which is still up to four bursts a
// cycle.
module axi_split #(
  parameter PER_BURST = 1,
  parameter PTR_BITS  = 9,
  parameter SPACE     = 256
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                clear,

  input  wire                load,
  input  wire [27:0]         load_burst,
  input  wire [7:0]          load_mask,
  input  wire [8:0]          load_count,
  input  wire                load_crit,
  input  wire                load_error,
  output wire                busy,
  output wire                finish,

  input  wire [PTR_BITS-1:0] free_ptr,
  output reg  [PTR_BITS-1:0] alloc_ptr,

  output wire                req_push,
  output wire [37:0]         req_data,
  input  wire                req_full
);

  reg         active;
  reg  [27:0] current;
  reg  [7:0]  mask;
  reg  [8:0]  left;
  reg         crit;
  reg         error;
  reg         sized;
  reg  [3:0]  take;
  reg         last;
  reg         space_q;

  wire [3:0]          to_block;
  wire [8:0]          to_wrap;
  wire [8:0]          first_cut;
  wire [3:0]          take_next;
  wire [PTR_BITS-1:0] used;
  wire [3:0]          take_space;
  wire [PTR_BITS:0]   need;
  wire                space_ok;
  wire [7:0]          advanced;
  wire [7:0]          next_low;
  wire [8:0]          tag_wide;

  // Bursts in this request
  assign to_block  = 4'd8 - {1'b0, current[2:0]};
  assign to_wrap   = {1'b0, mask - (current[7:0] & mask)} + 9'd1;
  assign first_cut = (to_wrap < {5'd0, to_block}) ? to_wrap : {5'd0, to_block};
  assign take_next = (left < first_cut) ? left[3:0] : first_cut[3:0];

  // Slot or tag space, registered. The reader only frees space, so a
  // check made a cycle early still holds when the request goes.
  assign take_space = sized ? take : take_next;
  assign used       = alloc_ptr - free_ptr;
  assign need       = {1'b0, used} + ((PER_BURST != 0) ? {{(PTR_BITS-3){1'b0}}, take_space} : {{PTR_BITS{1'b0}}, 1'b1});
  assign space_ok   = need <= SPACE;

  assign req_push = active & sized & ~clear & ~req_full & space_q;
  assign finish   = req_push & last;
  assign busy     = active;

  generate
    if (PTR_BITS >= 9) begin : g_tag_full
      assign tag_wide = alloc_ptr[8:0];
    end else begin : g_tag_pad
      assign tag_wide = {{(9-PTR_BITS){1'b0}}, alloc_ptr};
    end
  endgenerate

  // error, crit, channel, bank, row, column, length, tag
  assign req_data = {error, crit, current[4:3], current[11:9], current[24:12],
                     current[8:5], current[2:0], take[2:0] - 3'd1, tag_wide[7:0]};

  assign advanced = current[7:0] + {4'd0, take};
  assign next_low = (current[7:0] & ~mask) | (advanced & mask);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      space_q <= 1'b0;
    end else begin
      space_q <= space_ok & ~req_push;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      sized     <= 1'b0;
      take      <= 4'd0;
      last      <= 1'b0;
      current   <= 28'd0;
      mask      <= 8'd0;
      left      <= 9'd0;
      crit      <= 1'b0;
      error     <= 1'b0;
      alloc_ptr <= {PTR_BITS{1'b0}};
    end else if (clear) begin
      active    <= 1'b0;
      sized     <= 1'b0;
      alloc_ptr <= {PTR_BITS{1'b0}};
    end else if (load & ~active) begin
      active  <= 1'b1;
      sized   <= 1'b0;
      current <= load_burst;
      mask    <= load_mask;
      left    <= load_count;
      crit    <= load_crit;
      error   <= load_error;
    end else if (active & ~sized) begin
      sized <= 1'b1;
      take  <= take_next;
      last  <= left == {5'd0, take_next};
    end else if (req_push) begin
      active        <= ~finish;
      sized         <= 1'b0;
      current[7:0]  <= next_low;
      left          <= left - {5'd0, take};
      if (PER_BURST != 0) begin
        alloc_ptr <= alloc_ptr + {{(PTR_BITS-4){1'b0}}, take};
      end else begin
        alloc_ptr <= alloc_ptr + {{(PTR_BITS-1){1'b0}}, 1'b1};
      end
    end
  end

endmodule
