// Read return: claims a return place for every READ command, keeps the
// tags of reads in flight in command order, stores each gathered burst in
// its port's places and sends bursts on rret_ as the top's credits allow.
// Each port has eight ordinary places and one kept for a critical read.
// Within a port critical bursts leave first; the ports alternate unless
// only one of them has a critical burst waiting. A burst is picked against
// the top's credits in one cycle and reaches rret_ in the next.
module rd_return (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         cmd_valid,
  input  wire [2:0]   cmd_kind,
  input  wire         cmd_port,
  input  wire         cmd_epoch,
  input  wire         cmd_crit,
  input  wire [7:0]   cmd_tag,

  input  wire         rd_burst_valid,
  input  wire [127:0] rd_burst_data,

  output reg  [4:0]   rr_free_p0,
  output reg  [4:0]   rr_free_p1,
  output reg  [1:0]   rr_crit_free,

  output reg          rret_valid,
  output reg          rret_port,
  output reg          rret_crit,
  output reg          rret_epoch,
  output reg  [7:0]   rret_tag,
  output reg  [127:0] rret_data,
  input  wire [1:0]   rret_credit
);

  localparam [2:0] KIND_READ = 3'd1;
  localparam [4:0] ORDINARY_PLACES = 5'd8;
  localparam [1:0] RRET_PLACES = 2'd3;
  // Every claim can be in flight at once
  localparam INFLIGHT_DEPTH = 18;

  // Claims
  wire       read_cmd = cmd_valid & (cmd_kind == KIND_READ);
  wire [4:0] port_free = cmd_port ? rr_free_p1 : rr_free_p0;
  wire       claim_kept = (port_free == 5'd0);
  wire       claim_p0 = read_cmd & ~cmd_port & ~claim_kept;
  wire       claim_p1 = read_cmd & cmd_port & ~claim_kept;
  wire       claim_kept_p0 = read_cmd & ~cmd_port & claim_kept;
  wire       claim_kept_p1 = read_cmd & cmd_port & claim_kept;

  // Reads in flight, {port, epoch, crit, kept, tag}
  reg  [11:0] inflight [0:INFLIGHT_DEPTH-1];
  reg  [4:0]  inflight_wr_ptr;
  reg  [4:0]  inflight_rd_ptr;
  reg  [11:0] inflight_head;
  integer     entry;

  always @(*) begin
    inflight_head = 12'd0;
    for (entry = 0; entry < INFLIGHT_DEPTH; entry = entry + 1) begin
      if (inflight_rd_ptr == entry[4:0]) begin
        inflight_head = inflight[entry];
      end
    end
  end

  always @(posedge clk) begin
    if (read_cmd) begin
      inflight[inflight_wr_ptr] <= {cmd_port, cmd_epoch, cmd_crit, claim_kept, cmd_tag};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight_wr_ptr <= 5'd0;
      inflight_rd_ptr <= 5'd0;
    end else begin
      if (read_cmd) begin
        inflight_wr_ptr <= (inflight_wr_ptr == INFLIGHT_DEPTH - 1) ? 5'd0 : inflight_wr_ptr + 5'd1;
      end
      if (rd_burst_valid) begin
        inflight_rd_ptr <= (inflight_rd_ptr == INFLIGHT_DEPTH - 1) ? 5'd0 : inflight_rd_ptr + 5'd1;
      end
    end
  end

  // Port storage
  wire         arrive_port = inflight_head[11];
  wire [10:0]  arrive_meta = inflight_head[10:0];
  wire         pick0;
  wire         pick1;
  wire         has_burst0;
  wire         has_burst1;
  wire         has_crit0;
  wire         has_crit1;
  wire         send0;
  wire         send1;
  wire [10:0]  send_meta0;
  wire [10:0]  send_meta1;
  wire [127:0] send_data0;
  wire [127:0] send_data1;

  rd_return_port u_port0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .arrive_valid (rd_burst_valid & ~arrive_port),
    .arrive_meta  (arrive_meta),
    .arrive_data  (rd_burst_data),
    .has_burst    (has_burst0),
    .has_crit     (has_crit0),
    .pick         (pick0),
    .send_valid   (send0),
    .send_meta    (send_meta0),
    .send_data    (send_data0)
  );

  rd_return_port u_port1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .arrive_valid (rd_burst_valid & arrive_port),
    .arrive_meta  (arrive_meta),
    .arrive_data  (rd_burst_data),
    .has_burst    (has_burst1),
    .has_crit     (has_crit1),
    .pick         (pick1),
    .send_valid   (send1),
    .send_meta    (send_meta1),
    .send_data    (send_data1)
  );

  // Pick of a port, against the top's return credits
  reg  [1:0] rret_credit_q;
  reg  [1:0] credit0;
  reg  [1:0] credit1;
  reg        last_port;
  wire       ready0 = has_burst0 & (credit0 != 2'd0);
  wire       ready1 = has_burst1 & (credit1 != 2'd0);
  wire       crit_first0 = ready0 & has_crit0 & ~(ready1 & has_crit1);
  wire       crit_first1 = ready1 & has_crit1 & ~(ready0 & has_crit0);
  wire       choose1 = ready1 & (~ready0 | crit_first1 | (~crit_first0 & ~last_port));
  wire       pick_any = ready0 | ready1;

  assign pick0 = pick_any & ~choose1;
  assign pick1 = pick_any & choose1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rret_credit_q <= 2'd0;
      credit0 <= RRET_PLACES;
      credit1 <= RRET_PLACES;
      last_port <= 1'b1;
    end else begin
      rret_credit_q <= rret_credit;
      credit0 <= credit0 + {1'b0, rret_credit_q[0]} - {1'b0, pick0};
      credit1 <= credit1 + {1'b0, rret_credit_q[1]} - {1'b0, pick1};
      if (pick_any) begin
        last_port <= choose1;
      end
    end
  end

  // Place accounting for the scheduler, at the send stage
  wire [10:0] sent_meta = send1 ? send_meta1 : send_meta0;
  wire        sent_kept = sent_meta[8];
  wire        release_p0 = send0 & ~sent_kept;
  wire        release_p1 = send1 & ~sent_kept;
  wire        release_kept_p0 = send0 & sent_kept;
  wire        release_kept_p1 = send1 & sent_kept;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_free_p0 <= ORDINARY_PLACES;
      rr_free_p1 <= ORDINARY_PLACES;
      rr_crit_free <= 2'b11;
    end else begin
      rr_free_p0 <= rr_free_p0 + {4'd0, release_p0} - {4'd0, claim_p0};
      rr_free_p1 <= rr_free_p1 + {4'd0, release_p1} - {4'd0, claim_p1};
      if (claim_kept_p0) begin
        rr_crit_free[0] <= 1'b0;
      end else if (release_kept_p0) begin
        rr_crit_free[0] <= 1'b1;
      end
      if (claim_kept_p1) begin
        rr_crit_free[1] <= 1'b0;
      end else if (release_kept_p1) begin
        rr_crit_free[1] <= 1'b1;
      end
    end
  end

  // Return port register
  wire send = send0 | send1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rret_valid <= 1'b0;
    end else begin
      rret_valid <= send;
    end
  end

  always @(posedge clk) begin
    if (send) begin
      rret_port <= send1;
      rret_epoch <= sent_meta[10];
      rret_crit <= sent_meta[9];
      rret_tag <= sent_meta[7:0];
      rret_data <= send1 ? send_data1 : send_data0;
    end
  end

endmodule
