// Schedule pointer, shadow loads and write-back sequencing of the context engine.
module bsr_ctx_engine
  import bsr_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_por,
  input  logic        core_rst,

  input  logic        run,
  input  logic [1:0]  chain_en,
  input  logic [8:0]  sched_len,
  input  logic        sched_set_toggle,
  input  logic [7:0]  sched_set_index,
  output logic [7:0]  sched_ptr,
  output logic        sched_set_pending,
  output logic [15:0] refused_count,
  output logic        refused_event,
  input  logic        refused_clear,

  input  logic        tag_event,
  input  logic        tag_swap,
  input  logic        tag_refused,
  output logic        shadow_ready,
  output logic        shadow_same,

  input  logic        o_valid,
  input  logic        o_chain,
  input  logic        o_tag,
  input  logic        o_swap,
  input  logic        o_fold,
  input  logic [1:0]  old_deltas,

  output logic        sched_read,
  input  logic [63:0] sched_entry,      // schedule capture register

  output logic        ctx_read,
  output logic [5:0]  ctx_read_state,
  output logic [1:0]  ctx_write,
  output logic [5:0]  ctx_write_state,
  output logic [1:0]  load_valid,

  output logic        prior_start,
  output logic [5:0]  prior_state
);

  // TAG DECISION
  logic tag_same;
  logic tag_accept;

  assign tag_same = tag_event & ~tag_swap & ~tag_refused;
  assign tag_accept = tag_swap | tag_same;

  // SCHEDULE POINTER
  // The request toggle follows the power-on reset like its source, so a core reset alone
  // never fakes a request. A request that arrives during a core reset is dropped.
  logic       set_seen;
  logic       set_request;
  logic [7:0] set_index;
  logic [8:0] ptr_step;
  logic       ptr_wrap;

  assign set_request = sched_set_toggle != set_seen;
  assign ptr_step = {1'b0, sched_ptr} + 9'd1;
  assign ptr_wrap = (ptr_step >= sched_len) | (sched_len == 9'd0);

  always_ff @(posedge clk_core) begin
    if (core_por) begin
      set_seen <= 1'b0;
    end else begin
      set_seen <= sched_set_toggle;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      sched_set_pending <= 1'b0;
      sched_ptr <= 8'd0;
    end else begin
      if (set_request) begin
        sched_set_pending <= 1'b1;
      end else if (tag_event) begin
        sched_set_pending <= 1'b0;
      end
      if (tag_event) begin
        if (sched_set_pending) begin
          sched_ptr <= set_index;
        end else if (ptr_wrap) begin
          sched_ptr <= 8'd0;
        end else begin
          sched_ptr <= ptr_step[7:0];
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (set_request) begin
      set_index <= sched_set_index;
    end
  end

  // REFUSAL COUNT
  // A refusal at the clear's own edge is counted after the clear.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      refused_count <= 16'd0;
      refused_event <= 1'b0;
    end else begin
      refused_event <= tag_refused;
      if (refused_clear) begin
        refused_count <= {15'd0, tag_refused};
      end else if (tag_refused & (refused_count != 16'hFFFF)) begin
        refused_count <= refused_count + 16'd1;
      end
    end
  end

  // ACTIVE BANK
  // Every swap reaches both chains, enabled or not, so both hold one state.
  logic       active_valid;
  logic [5:0] active_state;
  logic [5:0] load_state;
  logic       load_prior;
  logic       load_same;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      active_valid <= 1'b0;
      active_state <= 6'd0;
    end else if (tag_swap) begin
      active_valid <= 1'b1;
      active_state <= load_state;
    end
  end

  // DISABLED CHAIN DRAIN
  // A chain counts as drained 16 cycles after chain_en falls. Its reads up to the fall
  // leave the output stage within 15 cycles of the read, and FI and TI fold only there.
  logic [1:0][4:0] off_count;
  logic [1:0]      chain_gone;

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 2; c++) begin
      if (core_rst | chain_en[c]) begin
        off_count[c] <= 5'd0;
      end else if (~off_count[c][4]) begin
        off_count[c] <= off_count[c] + 5'd1;
      end
    end
  end

  assign chain_gone[0] = off_count[0][4];
  assign chain_gone[1] = off_count[1][4];

  // WRITE-BACK TRACKING PER CHAIN
  // The outgoing bank is final once the swap tag and then the fold (or the next tag) of
  // that chain have passed the output stage and the rotator has added the last AGC delta
  // of the old state, plus two cycles for the loop's fold update. A swap without a sample
  // and a drained chain wait for nothing more. The wait also runs when nothing
  // is written, so that no load reaches a shadow before the swap tag has passed every unit.
  typedef enum logic [2:0] {
    WB_IDLE,
    WB_TAG,
    WB_END,
    WB_GAIN,
    WB_SETTLE1,
    WB_SETTLE2,
    WB_WRITE
  } wb_phase_t;

  wb_phase_t [1:0] wb_phase;
  logic [1:0]      wb_write;
  logic [1:0]      wb_write_now;
  logic [5:0]      wb_state;
  logic [1:0]      out_here;
  logic [1:0]      swap_here;
  logic            wb_busy;

  assign out_here[0] = o_valid & ~o_chain;
  assign out_here[1] = o_valid & o_chain;
  assign swap_here[0] = o_tag & o_swap & ~o_chain;
  assign swap_here[1] = o_tag & o_swap & o_chain;
  assign wb_busy = (wb_phase[0] != WB_IDLE) | (wb_phase[1] != WB_IDLE);

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 2; c++) begin
      if (core_rst) begin
        wb_phase[c] <= WB_IDLE;
        wb_write[c] <= 1'b0;
        wb_write_now[c] <= 1'b0;
      end else begin
        wb_write_now[c] <= (wb_phase[c] == WB_SETTLE2) & wb_write[c];
        case (wb_phase[c])
          WB_IDLE: begin
            if (tag_swap) begin
              wb_phase[c] <= WB_TAG;
              wb_write[c] <= active_valid;
            end
          end
          WB_TAG: begin
            if (swap_here[c]) begin
              wb_phase[c] <= o_valid ? WB_END : WB_SETTLE1;
            end
          end
          WB_END: begin
            if ((out_here[c] & (o_fold | o_tag)) | chain_gone[c]) begin
              wb_phase[c] <= WB_GAIN;
            end
          end
          WB_GAIN: begin
            if (~old_deltas[c] | chain_gone[c]) begin
              wb_phase[c] <= WB_SETTLE1;
            end
          end
          WB_SETTLE1: begin
            wb_phase[c] <= WB_SETTLE2;
          end
          WB_SETTLE2: begin
            wb_phase[c] <= WB_WRITE;
          end
          default: begin
            wb_phase[c] <= WB_IDLE;
            wb_write[c] <= 1'b0;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (tag_swap) begin
      wb_state <= active_state;
    end
  end

  assign ctx_write = wb_write_now;
  assign ctx_write_state = wb_state;

  // SHADOW LOAD SEQUENCE
  // Steps: schedule read, wait, decide, context read or carry-over, wait, load.
  // Every tag decision cancels the sequence, and the next one reads the new pointer.
  logic [5:0] step;
  logic       load_start;
  logic       entry_same;

  assign load_start = run & ~shadow_ready & ~(|step) & ~wb_busy & ~tag_event;
  assign entry_same = active_valid & (sched_entry[SCHED_STATE_LSB +: 6] == active_state);

  always_ff @(posedge clk_core) begin
    if (core_rst | tag_event) begin
      step <= 6'd0;
    end else begin
      step[0] <= load_start;
      step[1] <= step[0];
      step[2] <= step[1];
      step[3] <= step[2];
      step[4] <= step[3] & ~load_same;
      step[5] <= step[4];
    end
  end

  always_ff @(posedge clk_core) begin
    if (step[2]) begin
      load_state <= sched_entry[SCHED_STATE_LSB +: 6];
      load_prior <= sched_entry[SCHED_PRIOR_EN];
      load_same <= entry_same;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst | tag_event) begin
      shadow_ready <= 1'b0;
      shadow_same <= 1'b0;
    end else if (step[3] & load_same) begin
      shadow_ready <= 1'b1;
      shadow_same <= 1'b1;
    end else if (step[5]) begin
      shadow_ready <= 1'b1;
      shadow_same <= 1'b0;
    end
  end

  assign sched_read = step[0];
  assign ctx_read = step[3] & ~load_same;
  assign ctx_read_state = load_state;
  assign load_valid = {2{step[5]}};

  // PRIOR STREAM START
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      prior_start <= 1'b0;
    end else begin
      prior_start <= tag_accept & load_prior;
    end
  end

  always_ff @(posedge clk_core) begin
    if (tag_accept) begin
      prior_state <= load_state;
    end
  end

endmodule
