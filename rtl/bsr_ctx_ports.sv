// Delay-profile prior stream and update input of the channel-estimator interface.
module bsr_ctx_ports (
  input  logic                  clk_core,
  input  logic                  core_rst,
  input  logic                  core_off,

  input  logic                  prior_start,
  input  logic [5:0]            prior_state,

  output logic                  ce_prior_valid,
  input  logic                  ce_prior_ready,
  output logic [127:0]          ce_prior_data,
  output logic                  ce_prior_chain,
  output logic [5:0]            ce_prior_state,
  output logic [1:0]            ce_prior_index,

  input  logic                  ce_upd_valid,
  output logic                  ce_upd_ready,
  input  logic [127:0]          ce_upd_data,
  input  logic                  ce_upd_chain,
  input  logic [5:0]            ce_upd_state,
  input  logic [1:0]            ce_upd_index,

  output logic [1:0]            prof_enable,
  output logic [1:0]            prof_write,
  output logic [1:0][7:0]       prof_row,
  output logic [127:0]          prof_data,
  input  logic [1:0][127:0]     prof_capture
);

  // PORT STATE
  // A port is open only while both reset stages are clear, so it closes one cycle before
  // the logic enters reset. A word taken in that last open cycle still reaches its store.
  logic port_open;

  assign port_open = ~core_off & ~core_rst;

  // UPDATE INPUT
  // The update register never waits: its store write outranks every other access, so
  // ready depends on nothing but the port state.
  logic [1:0] upd_pending;                 // store written this cycle, one-hot
  logic [7:0] upd_row;
  logic       upd_accept;

  assign ce_upd_ready = port_open;
  assign upd_accept = ce_upd_valid & port_open;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      upd_pending <= 2'b00;
    end else begin
      upd_pending[0] <= upd_accept & ~ce_upd_chain;
      upd_pending[1] <= upd_accept & ce_upd_chain;
    end
  end

  always_ff @(posedge clk_core) begin
    if (upd_accept) begin
      upd_row <= {ce_upd_state, ce_upd_index};
      prof_data <= ce_upd_data;
    end
  end

  // PRIOR SEQUENCE
  // One word is in flight at a time, chain 0 index 0 to 3 first, then chain 1. A burst runs
  // to its eighth word. A tag during a burst leaves its state waiting, and a later tag
  // replaces a waiting state, so at most one burst waits and it is the newest.
  logic       prior_busy;
  logic [2:0] prior_count;
  logic [5:0] prior_seq_state;
  logic       prior_go;
  logic       prior_last;
  logic       prior_next;
  logic       prior_blocked;
  logic       wait_valid;
  logic [5:0] wait_state;
  logic [1:0] prior_flight;
  logic [2:0] flight_count;
  logic [5:0] flight_state;
  logic       prior_full;
  logic       prior_take;

  assign prior_blocked = upd_pending[prior_count[2]];
  assign prior_go = prior_busy & ~prior_full & ~(|prior_flight) & ~prior_blocked;
  assign prior_last = prior_go & (prior_count == 3'd7);
  assign prior_next = prior_busy & ~prior_last;

  // The count wraps to 0 on the eighth word, so every burst starts at chain 0 index 0.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      prior_busy <= 1'b0;
      prior_count <= 3'd0;
      prior_flight <= 2'b00;
      wait_valid <= 1'b0;
    end else begin
      prior_busy <= prior_next | prior_start | wait_valid;
      if (prior_go) begin
        prior_count <= prior_count + 3'd1;
      end
      if (prior_start) begin
        wait_valid <= prior_next | wait_valid;
      end else begin
        wait_valid <= wait_valid & prior_next;
      end
      prior_flight <= {prior_flight[0], prior_go};
    end
  end

  // Each burst reads the rows of the state latched at its own tag.
  always_ff @(posedge clk_core) begin
    if (prior_start) begin
      wait_state <= prior_state;
    end
    if (~prior_next & wait_valid) begin
      prior_seq_state <= wait_state;
    end else if (~prior_next & prior_start) begin
      prior_seq_state <= prior_state;
    end
    if (prior_go) begin
      flight_count <= prior_count;
      flight_state <= prior_seq_state;
    end
  end

  // PRIOR PORT REGISTER
  assign prior_take = prior_full & ce_prior_ready & port_open;
  assign ce_prior_valid = prior_full & port_open;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      prior_full <= 1'b0;
    end else if (prior_flight[1]) begin
      prior_full <= 1'b1;
    end else if (prior_take) begin
      prior_full <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (prior_flight[1]) begin
      ce_prior_data <= prof_capture[flight_count[2]];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      ce_prior_chain <= 1'b0;
      ce_prior_state <= 6'd0;
      ce_prior_index <= 2'd0;
    end else if (prior_flight[1]) begin
      ce_prior_chain <= flight_count[2];
      ce_prior_state <= flight_state;
      ce_prior_index <= flight_count[1:0];
    end
  end

  // DELAY-PROFILE STORE REQUESTS
  // An update write outranks a prior read of the same store.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      prof_enable[c] = upd_pending[c] | (prior_go & (prior_count[2] == c[0]));
      prof_write[c] = upd_pending[c];
      prof_row[c] = prof_write[c] ? upd_row : {prior_seq_state, prior_count[1:0]};
    end
  end

endmodule
