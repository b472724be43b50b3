module mmu_walker_cache
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic ready,

  // probe
  input  logic probe_pending,
  input  logic probe,
  input  logic [39:0] probe_epn,
  output logic probe_stall,
  input  logic check,
  input  logic [11:0] check_lpid,
  input  logic [19:0] check_pid,
  input  logic [39:0] check_epn,
  output logic hit,
  output logic [47:0] hit_base,
  output logic [4:0] hit_size,
  output logic [5:0] hit_span,
  output logic [1:0] hit_level,

  // install
  input  logic install,
  input  logic install_drop,
  input  logic [11:0] install_lpid,
  input  logic [19:0] install_pid,
  input  logic [39:0] install_epn,
  input  logic [5:0] install_span,
  input  logic [47:0] install_base,
  input  logic [4:0] install_size,
  input  logic [1:0] install_level,

  // invalidation; its fields stay unchanged until the sweep has ended
  input  logic inv_fire,
  input  logic [1:0] inv_kind,
  input  logic [1:0] inv_size,
  input  logic [39:0] inv_epn,
  input  logic [19:0] inv_pid,
  input  logic [11:0] inv_lpid,
  output logic inv_busy
);

  localparam int RW = $clog2(WALK_CACHE_SETS);

  // the leaf macro holds entries that leave 1 to 9 page-number bits untranslated
  // (set index epn 14:9), the upper macro those that leave 10 to 18 (epn 23:18)
  localparam int LEAF_INDEX = 9;
  localparam int UPPER_INDEX = 18;

  // the macros are not reset, so every row is written with zeros after reset
  logic [RW-1:0] init_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      init_row <= '0;
    end else if (!ready) begin
      init_row <= init_row + 1'b1;
      ready <= &init_row;
    end
  end

  // install request
  logic ins_valid;
  logic ins_leaf;
  logic [11:0] ins_lpid;
  logic [19:0] ins_pid;
  logic [39:0] ins_epn;
  logic [5:0] ins_span;
  logic [47:0] ins_base;
  logic [4:0] ins_size;
  logic [1:0] ins_level;
  logic ins_capture;

  // port schedule
  logic rmw;
  logic rmw_sweep;
  logic rmw_leaf;
  logic rmw_upper;
  logic [RW-1:0] rmw_row_leaf;
  logic [RW-1:0] rmw_row_upper;
  logic sweep_leaf;
  logic sweep_upper;
  logic sweep_all_leaf;
  logic sweep_all_upper;
  logic [RW-1:0] sweep_row_leaf;
  logic [RW-1:0] sweep_row_upper;
  logic sweep_turn;
  logic port_free;
  logic sweep_go;
  logic install_go;
  logic wb_sweep;
  logic wb_install;

  assign port_free = ready & !rmw;
  assign sweep_go = port_free & (sweep_leaf | sweep_upper) & (!probe_pending | sweep_turn);
  assign install_go = port_free & ins_valid & !probe_pending & !sweep_leaf & !sweep_upper;
  assign probe_stall = rmw | sweep_go;
  assign wb_sweep = rmw & rmw_sweep;
  assign wb_install = rmw & !rmw_sweep;
  assign inv_busy = sweep_leaf | sweep_upper;

  // macros
  logic leaf_ce;
  logic leaf_we;
  logic [RW-1:0] leaf_addr;
  logic [255:0] leaf_wdata;
  logic [255:0] leaf_rdata;
  logic [255:0] leaf_write_row;
  logic upper_ce;
  logic upper_we;
  logic [RW-1:0] upper_addr;
  logic [255:0] upper_wdata;
  logic [255:0] upper_rdata;
  logic [255:0] upper_write_row;

  assign leaf_ce = !ready | (rmw & rmw_leaf) | probe | (sweep_go & sweep_leaf) | (install_go & ins_leaf);
  assign leaf_we = !ready | (rmw & rmw_leaf);
  assign leaf_wdata = ready ? leaf_write_row : '0;
  assign upper_ce = !ready | (rmw & rmw_upper) | probe | (sweep_go & sweep_upper) | (install_go & !ins_leaf);
  assign upper_we = !ready | (rmw & rmw_upper);
  assign upper_wdata = ready ? upper_write_row : '0;

  always_comb begin
    if (!ready) begin
      leaf_addr = init_row;
      upper_addr = init_row;
    end else if (rmw) begin
      leaf_addr = rmw_row_leaf;
      upper_addr = rmw_row_upper;
    end else if (probe) begin
      leaf_addr = probe_epn[LEAF_INDEX +: RW];
      upper_addr = probe_epn[UPPER_INDEX +: RW];
    end else if (sweep_go) begin
      leaf_addr = sweep_row_leaf;
      upper_addr = sweep_row_upper;
    end else begin
      leaf_addr = ins_epn[LEAF_INDEX +: RW];
      upper_addr = ins_epn[UPPER_INDEX +: RW];
    end
  end

  mmu_sram_64x256 u_leaf_sram (
    .clk(clk),
    .test_mode(test_mode),
    .ce(leaf_ce),
    .we(leaf_we),
    .addr(leaf_addr),
    .wdata(leaf_wdata),
    .rdata(leaf_rdata)
  );

  mmu_sram_64x256 u_upper_sram (
    .clk(clk),
    .test_mode(test_mode),
    .ce(upper_ce),
    .we(upper_we),
    .addr(upper_addr),
    .wdata(upper_wdata),
    .rdata(upper_rdata)
  );

  // read-modify-write bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw <= 1'b0;
    end else begin
      rmw <= sweep_go | install_go;
    end
  end

  always_ff @(posedge clk) begin
    rmw_sweep <= sweep_go;
    rmw_leaf <= sweep_go ? sweep_leaf : ins_leaf;
    rmw_upper <= sweep_go ? sweep_upper : !ins_leaf;
    rmw_row_leaf <= leaf_addr;
    rmw_row_upper <= upper_addr;
  end

  // sweep progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_leaf <= 1'b0;
      sweep_upper <= 1'b0;
      sweep_turn <= 1'b0;
    end else begin
      if (inv_fire) begin
        sweep_leaf <= 1'b1;
        sweep_upper <= 1'b1;
      end else if (wb_sweep) begin
        if (rmw_leaf & (!sweep_all_leaf | (&sweep_row_leaf))) begin
          sweep_leaf <= 1'b0;
        end
        if (rmw_upper & (!sweep_all_upper | (&sweep_row_upper))) begin
          sweep_upper <= 1'b0;
        end
      end
      if (sweep_go) begin
        sweep_turn <= 1'b0;
      end else if (probe_pending & (sweep_leaf | sweep_upper)) begin
        sweep_turn <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inv_fire) begin
      sweep_all_leaf <= (inv_kind != INV_ADDR) | (inv_size == SIZE_1G);
      sweep_all_upper <= inv_kind != INV_ADDR;
      sweep_row_leaf <= (inv_kind != INV_ADDR) | (inv_size == SIZE_1G) ? '0 : inv_epn[LEAF_INDEX +: RW];
      sweep_row_upper <= (inv_kind != INV_ADDR) ? '0 : inv_epn[UPPER_INDEX +: RW];
    end else if (wb_sweep) begin
      if (rmw_leaf) begin
        sweep_row_leaf <= sweep_row_leaf + 1'b1;
      end
      if (rmw_upper) begin
        sweep_row_upper <= sweep_row_upper + 1'b1;
      end
    end
  end

  // install register; one that has not read its row yet is dropped by an invalidation
  assign ins_capture = install & ready & !ins_valid & (install_span <= 6'd18);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ins_valid <= 1'b0;
    end else begin
      ins_valid <= (ins_capture & !install_drop) | (ins_valid & !wb_install & !(inv_fire & !install_go));
    end
  end

  always_ff @(posedge clk) begin
    if (ins_capture) begin
      ins_leaf <= install_span <= 6'd9;
      ins_lpid <= install_lpid;
      ins_pid <= install_pid;
      ins_epn <= install_epn;
      ins_span <= install_span;
      ins_base <= install_base;
      ins_size <= install_size;
      ins_level <= install_level;
    end
  end

  logic leaf_victim;
  logic upper_victim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_victim <= 1'b0;
      upper_victim <= 1'b0;
    end else if (wb_install) begin
      leaf_victim <= leaf_victim ^ rmw_leaf;
      upper_victim <= upper_victim ^ rmw_upper;
    end
  end

  // row logic
  logic leaf_hit;
  logic [47:0] leaf_hit_base;
  logic [4:0] leaf_hit_size;
  logic [5:0] leaf_hit_span;
  logic [1:0] leaf_hit_level;
  logic upper_hit;
  logic [47:0] upper_hit_base;
  logic [4:0] upper_hit_size;
  logic [5:0] upper_hit_span;
  logic [1:0] upper_hit_level;

  mmu_walker_cache_row #(
    .INDEX_LOW(LEAF_INDEX)
  ) u_leaf_row (
    .row(leaf_rdata),
    .probe_lpid(check_lpid),
    .probe_pid(check_pid),
    .probe_epn(check_epn),
    .hit(leaf_hit),
    .hit_base(leaf_hit_base),
    .hit_size(leaf_hit_size),
    .hit_span(leaf_hit_span),
    .hit_level(leaf_hit_level),
    .sweep(rmw_sweep),
    .inv_kind(inv_kind),
    .inv_size(inv_size),
    .inv_epn(inv_epn),
    .inv_pid(inv_pid),
    .inv_lpid(inv_lpid),
    .install_lpid(ins_lpid),
    .install_pid(ins_pid),
    .install_epn(ins_epn),
    .install_span(ins_span),
    .install_base(ins_base),
    .install_size(ins_size),
    .install_level(ins_level),
    .victim(leaf_victim),
    .write_row(leaf_write_row)
  );

  mmu_walker_cache_row #(
    .INDEX_LOW(UPPER_INDEX)
  ) u_upper_row (
    .row(upper_rdata),
    .probe_lpid(check_lpid),
    .probe_pid(check_pid),
    .probe_epn(check_epn),
    .hit(upper_hit),
    .hit_base(upper_hit_base),
    .hit_size(upper_hit_size),
    .hit_span(upper_hit_span),
    .hit_level(upper_hit_level),
    .sweep(rmw_sweep),
    .inv_kind(inv_kind),
    .inv_size(inv_size),
    .inv_epn(inv_epn),
    .inv_pid(inv_pid),
    .inv_lpid(inv_lpid),
    .install_lpid(ins_lpid),
    .install_pid(ins_pid),
    .install_epn(ins_epn),
    .install_span(ins_span),
    .install_base(ins_base),
    .install_size(ins_size),
    .install_level(ins_level),
    .victim(upper_victim),
    .write_row(upper_write_row)
  );

  // probe result; a hit that a running invalidation covers counts as a miss
  logic covered;

  assign covered = inv_busy & ((inv_kind == INV_ALL) | ((check_lpid == inv_lpid) & ((inv_kind == INV_PARTITION) | (check_pid == inv_pid))));
  assign hit = check & (leaf_hit | upper_hit) & !covered;
  assign hit_base = leaf_hit ? leaf_hit_base : upper_hit_base;
  assign hit_size = leaf_hit ? leaf_hit_size : upper_hit_size;
  assign hit_span = leaf_hit ? leaf_hit_span : upper_hit_span;
  assign hit_level = leaf_hit ? leaf_hit_level : upper_hit_level;

endmodule
