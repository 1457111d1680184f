// Register-bus window onto the schedule, context and delay-profile stores.
module bsr_ctx_win
  import bsr_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  core_por,
  input  logic                  core_rst,
  input  logic                  core_off,

  input  logic                  win_req,
  input  logic [14:2]           win_addr,
  input  logic                  win_write,
  input  logic [31:0]           win_wdata,
  input  logic [3:0]            win_wstrb,
  output logic                  win_ack,
  output logic [31:0]           win_rdata,
  output logic                  win_err,

  input  logic                  sched_busy,      // higher-priority access this cycle
  input  logic [1:0]            ctx_busy,
  input  logic [1:0]            ctx_busy_write,
  input  logic [1:0]            prof_busy,
  input  logic [1:0]            prof_busy_write,

  input  logic [63:0]           sched_capture,
  input  logic [1:0][255:0]     ctx_capture,
  input  logic [1:0][127:0]     prof_capture,

  output logic                  sched_enable,
  output logic                  sched_write,
  output logic [7:0]            sched_entry,
  output logic [63:0]           sched_data,
  output logic [1:0]            ctx_enable,
  output logic                  ctx_write,
  output logic [5:0]            ctx_state,
  output logic [1:0][255:0]     ctx_data,
  output logic [1:0]            prof_enable,
  output logic                  prof_write,
  output logic [7:0]            prof_row,
  output logic [1:0][127:0]     prof_data
);

  // ADDRESS DECODE
  // Unmapped addresses never arrive here, so bit 14 and bit 13 pick the store. The store,
  // the lane and the byte mask are registered when a request starts, which keeps the
  // address decode off the merge and read paths.
  logic [4:0]  target_next;
  logic [7:0]  lane_next;
  logic [4:0]  target;
  logic [25:0] pick;                       // store and lane of a read, one-hot
  logic [31:0] byte_mask;                  // bytes of the stored word that a write replaces

  assign target_next[0] = ~win_addr[14] & ~win_addr[13];
  assign target_next[1] = ~win_addr[14] & win_addr[13] & ~win_addr[11];
  assign target_next[2] = ~win_addr[14] & win_addr[13] & win_addr[11];
  assign target_next[3] = win_addr[14] & ~win_addr[12];
  assign target_next[4] = win_addr[14] & win_addr[12];

  always_comb begin
    if (win_addr[14]) begin
      lane_next = 8'd1 << win_addr[3:2];
    end else if (win_addr[13]) begin
      lane_next = 8'd1 << win_addr[4:2];
    end else begin
      lane_next = 8'd1 << win_addr[2];
    end
  end

  assign sched_entry = win_addr[10:3];
  assign ctx_state = win_addr[10:5];
  assign prof_row = win_addr[11:4];

  // READ RESULT
  logic [25:0][31:0] lanes;
  logic [31:0]       read_lane;

  assign lanes[1:0] = sched_capture;
  assign lanes[9:2] = ctx_capture[0];
  assign lanes[17:10] = ctx_capture[1];
  assign lanes[21:18] = prof_capture[0];
  assign lanes[25:22] = prof_capture[1];

  always_comb begin
    read_lane = '0;
    for (int i = 0; i < 26; i++) begin
      read_lane = read_lane | ({32{pick[i]}} & lanes[i]);
    end
  end

  // ACCESS SEQUENCE
  // A write is a read, a one-cycle wait and the merged write in the cycle the capture
  // register holds the word. A higher-priority write to the same store during the wait,
  // or any higher-priority access in the write cycle, restarts it from the read, so the
  // merge never writes a stale word. The handshake runs on the power-on reset. When the
  // core ports close, an unfinished access is dropped without touching the store and is
  // answered with an error, so the request and acknowledge toggles always agree again.
  typedef enum logic [1:0] {
    WIN_IDLE,
    WIN_READ,
    WIN_WAIT,
    WIN_LAST
  } win_phase_t;

  win_phase_t phase;
  logic       req_seen;
  logic       retry;
  logic       closed;
  logic       busy;
  logic       busy_write;
  logic       request;
  logic       finish;

  assign closed = core_off | core_rst;
  assign request = win_req != req_seen;
  assign busy = |(target & {prof_busy, ctx_busy, sched_busy});
  assign busy_write = |(target & {prof_busy_write, ctx_busy_write, 1'b0});
  assign finish = (phase == WIN_LAST) & ~closed & (~win_write | (~retry & ~busy));

  always_ff @(posedge clk_core) begin
    if (core_por) begin
      phase <= WIN_IDLE;
      target <= 5'd0;
      req_seen <= 1'b0;
      retry <= 1'b0;
      win_ack <= 1'b0;
      win_err <= 1'b0;
    end else if (closed) begin
      if ((phase != WIN_IDLE) | request) begin
        win_ack <= ~win_ack;
        win_err <= 1'b1;
      end
      phase <= WIN_IDLE;
      target <= 5'd0;
      req_seen <= win_req;
    end else begin
      case (phase)
        WIN_IDLE: begin
          if (request) begin
            req_seen <= win_req;
            phase <= WIN_READ;
            target <= target_next;
          end
        end
        WIN_READ: begin
          if (~busy) begin
            phase <= WIN_WAIT;
          end
        end
        WIN_WAIT: begin
          phase <= WIN_LAST;
          retry <= busy_write;
        end
        default: begin
          if (finish) begin
            phase <= WIN_IDLE;
            target <= 5'd0;
            win_ack <= ~win_ack;
            win_err <= 1'b0;
          end else begin
            phase <= WIN_READ;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if ((phase == WIN_IDLE) & request) begin
      pick <= {{4{target_next[4]}}, {4{target_next[3]}}, {8{target_next[2]}}, {8{target_next[1]}},
               {2{target_next[0]}}} & {lane_next[3:0], lane_next[3:0], lane_next, lane_next, lane_next[1:0]};
      for (int b = 0; b < 32; b++) begin
        byte_mask[b] <= lane_next[b/4] & win_wstrb[b%4];
      end
    end
    if (finish & ~win_write) begin
      win_rdata <= read_lane;
    end
  end

  // STORE REQUESTS
  logic access;
  logic store_write;

  assign access = ~closed & ((phase == WIN_READ) | ((phase == WIN_LAST) & win_write & ~retry));
  assign store_write = phase == WIN_LAST;

  assign sched_enable = access & target[0];
  assign ctx_enable = {2{access}} & target[2:1];
  assign prof_enable = {2{access}} & target[4:3];
  assign sched_write = store_write;
  assign ctx_write = store_write;
  assign prof_write = store_write;

  // MERGE
  // The macros have no write mask, so the strobed bytes are merged into the captured word.
  for (genvar b = 0; b < 32; b++) begin : g_merge
    if (b < 8) begin : g_sched
      assign sched_data[8*b +: 8] = byte_mask[b] ? win_wdata[8*(b%4) +: 8] : sched_capture[8*b +: 8];
    end
    if (b < 16) begin : g_prof
      assign prof_data[0][8*b +: 8] = byte_mask[b] ? win_wdata[8*(b%4) +: 8] : prof_capture[0][8*b +: 8];
      assign prof_data[1][8*b +: 8] = byte_mask[b] ? win_wdata[8*(b%4) +: 8] : prof_capture[1][8*b +: 8];
    end
    assign ctx_data[0][8*b +: 8] = byte_mask[b] ? win_wdata[8*(b%4) +: 8] : ctx_capture[0][8*b +: 8];
    assign ctx_data[1][8*b +: 8] = byte_mask[b] ? win_wdata[8*(b%4) +: 8] : ctx_capture[1][8*b +: 8];
  end

endmodule
