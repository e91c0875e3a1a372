// Return storage of one port: places in any order, oldest critical first.
// A place is picked in one cycle and sent from a register of its number in
// the next, so that the wide read of the places starts at a register.
module rd_return_port #(
  parameter PLACES = 9
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         arrive_valid,
  input  wire [10:0]  arrive_meta,
  input  wire [127:0] arrive_data,

  output wire         has_burst,
  output wire         has_crit,
  input  wire         pick,

  output reg          send_valid,
  output reg  [10:0]  send_meta,
  output reg  [127:0] send_data
);

  // Meta is {epoch, crit, kept, tag}
  localparam CRIT_BIT = 9;

  reg  [PLACES-1:0] occupied;
  reg  [PLACES-1:0] leaving;
  reg  [PLACES-1:0] free_place;
  wire [PLACES-1:0] waiting = occupied & ~leaving;
  wire [PLACES-1:0] crit_places;
  wire [PLACES-1:0] oldest;
  wire [PLACES-1:0] oldest_crit;
  wire [PLACES-1:0] chosen;
  wire [10:0]       meta_q [0:PLACES-1];
  wire [127:0]      data_q [0:PLACES-1];
  integer           scan;

  // Lowest empty place takes the next arrival
  always @(*) begin
    free_place = {PLACES{1'b0}};
    for (scan = PLACES - 1; scan >= 0; scan = scan - 1) begin
      if (!occupied[scan]) begin
        free_place = {PLACES{1'b0}};
        free_place[scan] = 1'b1;
      end
    end
  end

  wire [PLACES-1:0] fill = arrive_valid ? free_place : {PLACES{1'b0}};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= {PLACES{1'b0}};
      leaving <= {PLACES{1'b0}};
      send_valid <= 1'b0;
    end else begin
      occupied <= (occupied & ~leaving) | fill;
      leaving <= pick ? chosen : {PLACES{1'b0}};
      send_valid <= pick;
    end
  end

  genvar place;
  generate
    for (place = 0; place < PLACES; place = place + 1) begin : g_place
      wire        place_clk;
      reg [127:0] data;
      reg [10:0]  meta;
      // Places that arrived before this one
      reg [PLACES-1:0] ahead;

      dmc_clock_gate u_gate (
        .clk         (clk),
        .enable      (fill[place]),
        .test_enable (scan_en),
        .gated_clk   (place_clk)
      );

      always @(posedge place_clk) begin
        data <= arrive_data;
        meta <= arrive_meta;
      end

      // A new arrival is younger than every place, so its column is
      // cleared in every other row.
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          ahead <= {PLACES{1'b0}};
        end else if (fill[place]) begin
          ahead <= occupied;
        end else begin
          ahead <= ahead & ~fill;
        end
      end

      assign meta_q[place] = meta;
      assign data_q[place] = data;
      assign crit_places[place] = waiting[place] & meta[CRIT_BIT];
      assign oldest[place] = waiting[place] & ~|(ahead & waiting);
      assign oldest_crit[place] = crit_places[place] & ~|(ahead & crit_places);
    end
  endgenerate

  assign has_burst = |waiting;
  assign has_crit = |crit_places;
  assign chosen = has_crit ? oldest_crit : oldest;

  // Send stage: one-hot read of the place picked in the cycle before
  always @(*) begin
    send_meta = 11'd0;
    send_data = 128'd0;
    for (scan = 0; scan < PLACES; scan = scan + 1) begin
      send_meta = send_meta | (meta_q[scan] & {11{leaving[scan]}});
      send_data = send_data | (data_q[scan] & {128{leaving[scan]}});
    end
  end

endmodule
