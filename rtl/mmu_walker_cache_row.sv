module mmu_walker_cache_row
  import mmu_pkg::*;
#(
  parameter int INDEX_LOW = 9
) (
  input  logic [255:0] row,

  // probe compare
  input  logic [11:0] probe_lpid,
  input  logic [19:0] probe_pid,
  input  logic [39:0] probe_epn,
  output logic hit,
  output logic [47:0] hit_base,
  output logic [4:0] hit_size,
  output logic [5:0] hit_span,
  output logic [1:0] hit_level,

  // invalidation sweep
  input  logic sweep,
  input  logic [1:0] inv_kind,
  input  logic [1:0] inv_size,
  input  logic [39:0] inv_epn,
  input  logic [19:0] inv_pid,
  input  logic [11:0] inv_lpid,

  // install
  input  logic [11:0] install_lpid,
  input  logic [19:0] install_pid,
  input  logic [39:0] install_epn,
  input  logic [5:0] install_span,
  input  logic [47:0] install_base,
  input  logic [4:0] install_size,
  input  logic [1:0] install_level,
  input  logic victim,

  // row written back
  output logic [255:0] write_row
);

  // entry fields; the set index bits are implied by the row
  localparam int E_VALID = 0;
  localparam int E_LPID = 1;
  localparam int E_PID = 13;
  localparam int E_SPAN = 33;
  localparam int E_PREFIX = 39;
  localparam int E_BASE = 72;
  localparam int E_SIZE = 120;
  localparam int E_LEVEL = 125;

  // prefix bit j holds effective page bit j + 1 below the index and j + 7 above it
  function automatic int position(input int j);
    position = (j + 1 < INDEX_LOW) ? j + 1 : j + 7;
  endfunction

  function automatic logic [32:0] prefix_of(input logic [39:0] page);
    for (int j = 0; j < 33; j++) begin
      prefix_of[j] = page[position(j)];
    end
  endfunction

  function automatic logic [32:0] mask_above(input logic [5:0] span);
    for (int j = 0; j < 33; j++) begin
      mask_above[j] = position(j) >= int'(span);
    end
  endfunction

  logic [1:0] valid;
  logic [1:0][11:0] lpid;
  logic [1:0][19:0] pid;
  logic [1:0][5:0] span;
  logic [1:0][32:0] prefix;
  logic [1:0][47:0] base;
  logic [1:0][4:0] size;
  logic [1:0][1:0] level;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      valid[w] = row[128 * w + E_VALID];
      lpid[w] = row[128 * w + E_LPID +: 12];
      pid[w] = row[128 * w + E_PID +: 20];
      span[w] = row[128 * w + E_SPAN +: 6];
      prefix[w] = row[128 * w + E_PREFIX +: 33];
      base[w] = row[128 * w + E_BASE +: 48];
      size[w] = row[128 * w + E_SIZE +: 5];
      level[w] = row[128 * w + E_LEVEL +: 2];
    end
  end

  // probe; two matching ways can only differ in depth, and either is correct
  logic [32:0] probe_prefix;
  logic [1:0] way_hit;
  logic pick;

  assign probe_prefix = prefix_of(probe_epn);

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_hit[w] = valid[w] & (lpid[w] == probe_lpid) & (pid[w] == probe_pid) & (((prefix[w] ^ probe_prefix) & mask_above(span[w])) == '0);
    end
  end

  assign pick = !way_hit[0];
  assign hit = |way_hit;
  assign hit_base = base[pick];
  assign hit_size = size[pick];
  assign hit_span = span[pick];
  assign hit_level = level[pick];

  // sweep: clear every way the invalidation covers
  logic [32:0] inv_prefix;
  logic [32:0] page_mask;
  logic [1:0] covered;

  assign inv_prefix = prefix_of(inv_epn);

  always_comb begin
    case (inv_size)
      2'd0: page_mask = mask_above(6'd0);
      2'd1: page_mask = mask_above(6'd4);
      2'd2: page_mask = mask_above(6'd9);
      default: page_mask = mask_above(6'd18);
    endcase
  end

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      covered[w] = (inv_kind == INV_ALL) | ((lpid[w] == inv_lpid) & ((inv_kind == INV_PARTITION) | ((pid[w] == inv_pid) & ((inv_kind == INV_PROCESS) | (((prefix[w] ^ inv_prefix) & mask_above(span[w]) & page_mask) == '0)))));
    end
  end

  // install: replace an equal entry, else an invalid way, else the victim
  logic [127:0] entry;
  logic [32:0] install_prefix;
  logic [1:0] same;
  logic way;

  assign install_prefix = prefix_of(install_epn);

  always_comb begin
    entry = '0;
    entry[E_VALID] = 1'b1;
    entry[E_LPID +: 12] = install_lpid;
    entry[E_PID +: 20] = install_pid;
    entry[E_SPAN +: 6] = install_span;
    entry[E_PREFIX +: 33] = install_prefix;
    entry[E_BASE +: 48] = install_base;
    entry[E_SIZE +: 5] = install_size;
    entry[E_LEVEL +: 2] = install_level;
  end

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      same[w] = valid[w] & (lpid[w] == install_lpid) & (pid[w] == install_pid) & (span[w] == install_span) & (((prefix[w] ^ install_prefix) & mask_above(install_span)) == '0);
    end
  end

  always_comb begin
    if (same[0]) begin
      way = 1'b0;
    end else if (same[1]) begin
      way = 1'b1;
    end else if (!valid[0]) begin
      way = 1'b0;
    end else if (!valid[1]) begin
      way = 1'b1;
    end else begin
      way = victim;
    end
  end

  always_comb begin
    write_row = row;
    if (sweep) begin
      write_row[E_VALID] = valid[0] & !covered[0];
      write_row[128 + E_VALID] = valid[1] & !covered[1];
    end else if (way) begin
      write_row[255:128] = entry;
    end else begin
      write_row[127:0] = entry;
    end
  end

endmodule
