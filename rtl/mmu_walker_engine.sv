module mmu_walker_engine
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // new walk
  input  logic alloc,
  input  logic [4:0] alloc_id,
  input  logic [39:0] alloc_epn,
  input  logic [19:0] alloc_pid,
  input  logic [11:0] alloc_lpid,
  input  logic [1:0] alloc_acc,
  input  logic alloc_priv,

  // start pipeline
  input  logic start_take,
  input  logic start_sel,
  input  logic [1:0] start_kind,
  input  logic [52:0] start_addr,
  input  logic [39:0] start_ea,
  input  logic [5:0] start_rlim,
  input  logic [1:0] start_level,

  // response update
  input  logic upd_sel,
  input  logic upd_issued,
  input  logic upd_req,
  input  logic [1:0] upd_phase,
  input  logic upd_advance,
  input  logic upd_cas,
  input  logic upd_leaf_we,
  input  logic upd_root,
  input  logic upd_swap,
  input  logic swap_ok,
  input  logic upd_done,
  input  logic [1:0] upd_status,
  input  logic [52:0] upd_addr,
  input  logic [63:0] upd_data,
  input  logic [39:0] upd_ea,
  input  logic [5:0] upd_rlim,
  input  logic [1:0] upd_level,

  // l2 port
  input  logic req_load,
  input  logic req_accept,
  input  logic rsp_take,

  // invalidation
  input  logic inv_fire,
  input  logic [1:0] inv_kind,
  input  logic [19:0] inv_pid,
  input  logic [11:0] inv_lpid,
  output logic inv_hit,
  output logic marked,

  // result port
  input  logic out_load,
  input  logic out_taken,

  // state
  output logic is_idle,
  output logic is_start,
  output logic is_done,
  output logic is_out,
  output logic own_root,
  output logic pend,
  output logic outstanding,
  output logic mark,
  output logic restarted,

  // walk registers
  output logic [4:0] id,
  output logic [39:0] epn,
  output logic [19:0] pid,
  output logic [11:0] lpid,
  output logic [3:0] need,
  output logic [1:0] phase,
  output logic [39:0] ea,
  output logic [5:0] rlim,
  output logic [1:0] level,
  output logic [52:0] addr,
  output logic [63:0] leaf,
  output logic [1:0] status
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] START = 3'd1;
  localparam logic [2:0] SPIPE = 3'd2;
  localparam logic [2:0] WALK = 3'd3;
  localparam logic [2:0] DONE = 3'd4;
  localparam logic [2:0] OUT = 3'd5;

  localparam logic [1:0] PH_PART = 2'd0;
  localparam logic [1:0] PH_DIR = 2'd2;

  localparam logic [1:0] START_PART = 2'd0;
  localparam logic [1:0] START_FAULT = 2'd2;

  logic [2:0] state;
  logic [2:0] state_next;
  logic in_flight;
  logic response;
  logic pend_next;
  logic own_root_next;
  logic restarted_next;
  logic mark_next;
  logic restart;
  logic ids_match;

  assign is_idle = state == IDLE;
  assign is_start = state == START;
  assign is_done = state == DONE;
  assign is_out = state == OUT;

  // invalidation marking
  assign ids_match = (lpid == inv_lpid) & ((inv_kind == INV_PARTITION) | (pid == inv_pid));
  assign inv_hit = !is_idle & ((inv_kind == INV_ALL) | ids_match);
  assign marked = mark | (inv_fire & inv_hit);

  // walk state
  always_comb begin
    state_next = state;
    pend_next = pend;
    own_root_next = own_root;
    restarted_next = restarted;
    mark_next = marked;
    restart = 1'b0;
    case (state)
      IDLE: begin
        if (alloc) begin
          state_next = START;
          own_root_next = 1'b0;
          restarted_next = 1'b0;
        end
      end
      START: begin
        restart = mark;
      end
      SPIPE: begin
        if (start_sel) begin
          if (marked) begin
            restart = 1'b1;
          end else if (start_kind == START_FAULT) begin
            state_next = DONE;
          end else begin
            state_next = WALK;
            pend_next = 1'b1;
          end
        end
      end
      WALK: begin
        if (upd_sel) begin
          if (marked) begin
            restart = !upd_issued;
          end else if (upd_done | (upd_swap & swap_ok)) begin
            state_next = DONE;
          end else if (upd_root) begin
            state_next = START;
            own_root_next = 1'b1;
          end else begin
            pend_next = (upd_req & !upd_issued) | upd_cas | upd_swap;
          end
        end else begin
          restart = mark & !in_flight & !outstanding & !response;
        end
      end
      DONE: begin
        if (mark) begin
          restart = 1'b1;
        end else if (out_load) begin
          state_next = OUT;
        end
      end
      OUT: begin
        // a result that the back end took before the invalidation is not in flight
        if (out_taken) begin
          state_next = IDLE;
          restarted_next = 1'b0;
          mark_next = 1'b0;
        end else if (mark) begin
          restart = 1'b1;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase

    // a marked walk drops what it holds and looks up the process table again
    if (restart) begin
      state_next = START;
      pend_next = 1'b0;
      own_root_next = 1'b0;
      restarted_next = 1'b1;
      mark_next = 1'b0;
    end
    if (start_take) begin
      state_next = SPIPE;
    end
    if (req_load) begin
      pend_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pend <= 1'b0;
      in_flight <= 1'b0;
      outstanding <= 1'b0;
      response <= 1'b0;
      own_root <= 1'b0;
      mark <= 1'b0;
      restarted <= 1'b0;
    end else begin
      state <= state_next;
      pend <= pend_next;
      in_flight <= req_load | (in_flight & !req_accept);
      outstanding <= req_accept | (outstanding & !rsp_take);
      response <= rsp_take | (response & !upd_sel);
      own_root <= own_root_next;
      mark <= mark_next;
      restarted <= restarted_next;
    end
  end

  // walk registers
  always_ff @(posedge clk) begin
    if (alloc) begin
      id <= alloc_id;
      epn <= alloc_epn;
      pid <= alloc_pid;
      lpid <= alloc_lpid;
      need[0] <= (alloc_acc == ACC_LOAD) | (alloc_acc == 2'd3);
      need[1] <= alloc_acc == ACC_STORE;
      need[2] <= alloc_acc == ACC_FETCH;
      need[3] <= !alloc_priv;
    end
    if (start_sel) begin
      addr <= start_addr;
      phase <= (start_kind == START_PART) ? PH_PART : PH_DIR;
      ea <= start_ea;
      rlim <= start_rlim;
      level <= start_level;
      status <= ST_NOXLATE;
    end
    if (upd_sel) begin
      if (upd_req) begin
        addr <= upd_addr;
      end
      if (upd_req | upd_cas) begin
        phase <= upd_phase;
      end
      if (upd_leaf_we) begin
        leaf <= upd_data;
      end
      if (upd_swap) begin
        phase <= PH_DIR;
        leaf <= upd_data | (64'd1 << PTE_REF) | ({63'b0, need[1]} << PTE_CHG);
        status <= ST_OK;
      end
      if (upd_advance) begin
        ea <= upd_ea;
        rlim <= upd_rlim;
        level <= upd_level;
      end
      if (!upd_swap) begin
        status <= upd_status;
      end
    end
  end

endmodule
