module mmu_walker_step
  import mmu_pkg::*;
(
  // response and context flops
  input  logic rsp_valid,
  input  logic rsp_err,
  input  logic [63:0] rsp_data,
  input  logic ctx_outstanding,
  input  logic ctx_mark,
  input  logic [1:0] ctx_phase,
  input  logic [39:9] ctx_ea,
  input  logic [5:0] ctx_rlim,
  input  logic [1:0] ctx_level,
  input  logic [3:0] ctx_need,

  // next read of the same walk
  output logic req,
  output logic [52:0] req_addr,

  // engine update, applied one cycle later
  output logic upd_valid,
  output logic [1:0] upd_phase,
  output logic upd_advance,
  output logic upd_cas,
  output logic upd_leaf_we,
  output logic upd_root,
  output logic upd_swap,
  output logic upd_done,
  output logic [1:0] upd_status,
  output logic [63:0] upd_data
);

  localparam logic [1:0] PH_PART = 2'd0;
  localparam logic [1:0] PH_PROC = 2'd1;
  localparam logic [1:0] PH_DIR = 2'd2;
  localparam logic [1:0] PH_CAS = 2'd3;

  logic live;
  logic good;
  logic entry_valid;
  logic entry_leaf;
  logic part;
  logic proc;
  logic dir;
  logic cas;
  logic need_read;
  logic need_write;
  logic need_exec;
  logic user;

  assign live = rsp_valid & ctx_outstanding & !ctx_mark;
  assign good = live & !rsp_err;
  assign entry_valid = rsp_data[PTE_VALID];
  assign entry_leaf = rsp_data[PTE_LEAF];
  assign part = ctx_phase == PH_PART;
  assign proc = ctx_phase == PH_PROC;
  assign dir = ctx_phase == PH_DIR;
  assign cas = ctx_phase == PH_CAS;
  assign need_read = ctx_need[0];
  assign need_write = ctx_need[1];
  assign need_exec = ctx_need[2];
  assign user = ctx_need[3];

  // process-table entry address and bound; the engine holds its pid in the
  // top of the effective address register until the root is known
  logic [19:0] pid;
  logic [4:0] prts;
  logic [19:0] pid_above;
  logic pid_fits;
  logic [52:0] proc_addr;

  assign pid = ctx_ea[39:20];
  assign prts = rsp_data[4:0];
  assign pid_above = pid & ({20{1'b1}} << prts);
  assign pid_fits = pid_above == '0;
  assign proc_addr = {rsp_data[55:12], 9'b0} | {33'b0, pid};

  // next-level address
  logic [4:0] nls;
  logic [30:0] index;
  logic [52:0] next_addr;
  logic nls_fits;
  logic level_ok;
  logic dir_ok;

  assign nls = rsp_data[PTE_NLS +: 5];
  assign index = ctx_ea >> (~nls);
  assign next_addr = {rsp_data[PTE_NLB +: 48], 5'b0} | {22'b0, index};
  assign nls_fits = (nls != 5'd0) & ({1'b0, nls} <= ctx_rlim);
  assign level_ok = ctx_level != 2'd3;
  assign dir_ok = entry_valid & !entry_leaf & level_ok & nls_fits;

  // leaf checks
  logic [3:0] perm;
  logic size_ok;
  logic perm_ok;
  logic leaf_ok;
  logic update_rc;

  assign perm = rsp_data[PTE_PERM +: 4];
  assign size_ok = (ctx_rlim == 6'd0) | (ctx_rlim == 6'd4) | (ctx_rlim == 6'd9) | (ctx_rlim == 6'd18);
  assign perm_ok = !(need_read & !perm[PERM_R]) & !(need_write & !perm[PERM_W]) & !(need_exec & !perm[PERM_X]) & !(user & perm[PERM_P]);
  assign leaf_ok = entry_valid & entry_leaf & size_ok;
  assign update_rc = !rsp_data[PTE_REF] | (need_write & !rsp_data[PTE_CHG]);

  // read of the continuing walk
  assign req = good & ((part & entry_valid & pid_fits) | (dir & dir_ok));
  assign req_addr = part ? proc_addr : next_addr;

  // engine update; the compare-and-swap of a leaf waits in the engine's own
  // registers, and its result is checked by the update stage
  assign upd_valid = rsp_valid & ctx_outstanding;
  assign upd_advance = req & dir & !entry_leaf;
  assign upd_cas = good & dir & leaf_ok & perm_ok & update_rc;
  assign upd_leaf_we = good & (proc | (dir & entry_leaf));
  assign upd_root = good & proc & entry_valid;
  assign upd_swap = good & cas;
  assign upd_done = live & !req & !upd_cas & !upd_root & !upd_swap;
  assign upd_data = rsp_data;

  always_comb begin
    if (part) begin
      upd_phase = PH_PROC;
    end else if (entry_leaf) begin
      upd_phase = PH_CAS;
    end else begin
      upd_phase = PH_DIR;
    end
  end

  always_comb begin
    if (rsp_err) begin
      upd_status = ST_MCHECK;
    end else if (dir & leaf_ok & !perm_ok) begin
      upd_status = ST_PERM;
    end else if (dir & leaf_ok & !update_rc) begin
      upd_status = ST_OK;
    end else begin
      upd_status = ST_NOXLATE;
    end
  end

endmodule
