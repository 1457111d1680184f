// Paired FIFO reads, slot assignment and symbol-start tags for both receive chains.
module bsr_issue
  import bsr_pkg::*;
(
  input  logic                            clk_core,
  input  logic                            core_rst,
  input  logic                            core_off,
  input  logic [1:0]                      chain_en,

  input  logic [1:0]                      rd_avail,
  output logic [1:0]                      rd_en,
  input  logic [1:0][4*SAMPLE_BITS-1:0]   rd_data,

  input  logic                            sym_strobe,
  input  logic                            shadow_ready,
  input  logic                            shadow_same,
  output logic                            tag_event,
  output logic                            tag_swap,
  output logic                            tag_refused,

  output logic                            e_valid,
  output logic                            e_chain,
  output logic                            e_tag,
  output logic                            e_swap,
  output logic                            e_fold,
  output logic [1:0]                      e_swap_chain,
  output logic [1:0]                      e_update,

  output logic                            s_valid,
  output logic                            s_chain,
  output logic                            s_tag,
  output logic                            s_swap,
  output logic                            s_fold,
  output logic [2*SAMPLE_BITS-1:0]        s_data
);

  localparam int FOLD_PAIR = FOLD_AT / 2;
  localparam bit FOLD_ON_B = (FOLD_AT % 2) == 1;
  localparam int PAIR_MAX = FOLD_PAIR + 1;
  localparam int PAIR_BITS = $clog2(PAIR_MAX + 1);

  // SLOT COUNTER
  logic [1:0] slot;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // STROBE PORT AND PENDING FLAG
  logic strobe_q;
  logic strobe_pending;
  logic read_go;
  logic tag_go;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= sym_strobe & ~core_off;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      strobe_pending <= 1'b0;
    end else if (tag_go) begin
      strobe_pending <= 1'b0;
    end else if (strobe_q) begin
      strobe_pending <= 1'b1;
    end
  end

  // READ DECISION
  // Both chains are read together so that a tag lands on the same sample pair of each.
  logic decide_slot;
  logic chains_ready;
  logic swap_ready;

  assign decide_slot = slot == 2'd3;
  assign chains_ready = &(rd_avail | ~chain_en);
  assign read_go = decide_slot & (|chain_en) & chains_ready & ~core_off;
  assign tag_go = read_go & (strobe_q | strobe_pending);

  assign swap_ready = shadow_ready & ~shadow_same;
  assign tag_event = tag_go;
  assign tag_swap = tag_go & swap_ready;
  assign tag_refused = tag_go & ~shadow_ready;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      rd_en <= 2'b00;
    end else begin
      rd_en <= {2{read_go}} & chain_en;
    end
  end

  // SYMBOL OFFSET PER CHAIN
  // Offsets are counted in sample pairs, since a tag always falls on sample a.
  // The count stops just past the fold point because nothing later depends on it.
  // A chain that is disabled at a tag has no fold in that symbol.
  logic [1:0][PAIR_BITS-1:0] pairs;
  logic [1:0]                in_symbol;
  logic [1:0][PAIR_BITS-1:0] pairs_now;
  logic [1:0]                in_symbol_now;
  logic [1:0]                fold_hit;
  logic [1:0]                fold_a_next;
  logic [1:0]                fold_b_next;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      pairs_now[c] = tag_go ? '0 : pairs[c];
      in_symbol_now[c] = tag_go | in_symbol[c];
      fold_hit[c] = in_symbol_now[c] & (pairs_now[c] == PAIR_BITS'(FOLD_PAIR));
      fold_a_next[c] = fold_hit[c] & ~FOLD_ON_B;
      fold_b_next[c] = fold_hit[c] & FOLD_ON_B;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 2; c++) begin
      if (core_rst) begin
        pairs[c] <= '0;
        in_symbol[c] <= 1'b0;
      end else if (read_go & chain_en[c]) begin
        if (pairs_now[c] != PAIR_BITS'(PAIR_MAX)) begin
          pairs[c] <= pairs_now[c] + 1'b1;
        end else begin
          pairs[c] <= pairs_now[c];
        end
        in_symbol[c] <= in_symbol_now[c];
      end else if (tag_go) begin
        pairs[c] <= PAIR_BITS'(PAIR_MAX);
        in_symbol[c] <= 1'b1;
      end
    end
  end

  // READ DESCRIPTOR
  logic [1:0] read_chains;
  logic       read_tag;
  logic       read_swap;
  logic       read_fold_a1;
  logic [1:0] read_fold_b;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      read_chains <= 2'b00;
      read_tag <= 1'b0;
      read_swap <= 1'b0;
      read_fold_a1 <= 1'b0;
      read_fold_b <= 2'b00;
    end else if (decide_slot) begin
      read_chains <= {2{read_go}} & chain_en;
      read_tag <= tag_go;
      read_swap <= tag_swap;
      read_fold_a1 <= fold_a_next[1];
      read_fold_b <= fold_b_next;
    end
  end

  // EARLY DESCRIPTOR STREAM
  // Slot order of one read is chain 0 a, chain 1 a, chain 0 b, chain 1 b.
  // A swap also goes to a disabled chain, as a tag in its slot without a
  // sample, so that both chains always hold the state of the schedule.
  logic e_valid_next;
  logic e_tag_next;
  logic e_swap_next;
  logic e_fold_next;

  always_comb begin
    case (slot)
      2'd3: begin
        e_valid_next = read_go & chain_en[0];
        e_tag_next = tag_go & (chain_en[0] | swap_ready);
        e_swap_next = tag_swap;
        e_fold_next = fold_a_next[0] & read_go & chain_en[0];
      end
      2'd0: begin
        e_valid_next = read_chains[1];
        e_tag_next = (read_tag & read_chains[1]) | read_swap;
        e_swap_next = read_swap;
        e_fold_next = read_fold_a1 & read_chains[1];
      end
      2'd1: begin
        e_valid_next = read_chains[0];
        e_tag_next = 1'b0;
        e_swap_next = 1'b0;
        e_fold_next = read_fold_b[0] & read_chains[0];
      end
      default: begin
        e_valid_next = read_chains[1];
        e_tag_next = 1'b0;
        e_swap_next = 1'b0;
        e_fold_next = read_fold_b[1] & read_chains[1];
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      e_valid <= 1'b0;
      e_chain <= 1'b0;
      e_tag <= 1'b0;
      e_swap <= 1'b0;
      e_fold <= 1'b0;
      e_swap_chain <= 2'b00;
      e_update <= 2'b00;
    end else begin
      e_valid <= e_valid_next;
      e_chain <= ~slot[0];
      e_tag <= e_tag_next;
      e_swap <= e_swap_next;
      e_fold <= e_fold_next;
      // A swap on a tag, one register for each chain (the rotator's phase
      // accumulators): whenever e_chain is k, e_swap_chain[k] equals
      // e_tag & e_swap.
      e_swap_chain <= {2{e_tag_next & e_swap_next}} & {~slot[0], slot[0]};
      // Loop state of chain k moves on a sample or a swap (e_update[k]).
      e_update <= {2{e_valid_next | (e_tag_next & e_swap_next)}} & {~slot[0], slot[0]};
    end
  end

  // ISSUED SAMPLE STREAM
  // The FIFO word lands two cycles after the read, so the issued stream trails the
  // descriptors by two cycles and takes its sample through a one-hot select.
  logic       mid_valid;
  logic       mid_chain;
  logic       mid_tag;
  logic       mid_swap;
  logic       mid_fold;
  logic [3:0] s_pick;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      mid_valid <= 1'b0;
      mid_chain <= 1'b0;
      mid_tag <= 1'b0;
      mid_swap <= 1'b0;
      mid_fold <= 1'b0;
      s_valid <= 1'b0;
      s_chain <= 1'b0;
      s_tag <= 1'b0;
      s_swap <= 1'b0;
      s_fold <= 1'b0;
      s_pick <= 4'b0000;
    end else begin
      mid_valid <= e_valid;
      mid_chain <= e_chain;
      mid_tag <= e_tag;
      mid_swap <= e_swap;
      mid_fold <= e_fold;
      s_valid <= mid_valid;
      s_chain <= mid_chain;
      s_tag <= mid_tag;
      s_swap <= mid_swap;
      s_fold <= mid_fold;
      s_pick <= {4{mid_valid}} & (4'b0001 << (slot - 2'd1));
    end
  end

  assign s_data = ({2*SAMPLE_BITS{s_pick[0]}} & rd_data[0][2*SAMPLE_BITS-1:0])
                | ({2*SAMPLE_BITS{s_pick[1]}} & rd_data[1][2*SAMPLE_BITS-1:0])
                | ({2*SAMPLE_BITS{s_pick[2]}} & rd_data[0][4*SAMPLE_BITS-1:2*SAMPLE_BITS])
                | ({2*SAMPLE_BITS{s_pick[3]}} & rd_data[1][4*SAMPLE_BITS-1:2*SAMPLE_BITS]);

endmodule
